# Seward-XTE top constraints

# Select mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow runs without it, with the functional clocks and with
# scan_en left free, so that shift paths are repaired with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "xte_top.sdc: unknown mode $mode"
}

# Set periods
if {$mode eq "shift"} {
  set clk_period 5000.0
  set aclk_period 5000.0
} else {
  set clk_period 888.9
  set aclk_period 1777.8
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
create_clock -name aclk -period $aclk_period [get_ports aclk]

# aclk is clk divided by two outside the block, and its edge reaches the pin 0 to 40 ps after the coinciding clk
# edge. Model that window as source latency in every mode, so that the handoff paths are timed against both ends.
set_clock_latency -source -early 0 [get_clocks aclk]
set_clock_latency -source -late 40 [get_clocks aclk]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock margins
set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get a 10% derate in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Design rules
# Limit slew to half of the library's 320 ps so that no stage loses a large part of the cycle to one slow edge.
set_max_transition 160 [current_design]

# scan_mode is static for a whole test session, so each mode holds it at its value. scan_en stays low in functional
# operation, so the func mode holds it at 0 too. The shift mode leaves scan_en free, so that it times the shift
# paths, the capture paths and the paths from scan_en to the scan flops' SE pins, the clock gates' test enables and
# the tiles, which scan_en switches between shift and capture.
# The flow holds scan_mode low too and leaves only scan_en free. The reset bypass is then out of the repaired
# paths, which would otherwise time the asynchronous reset pins through the handshake gates to the AXI outputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
}

# Drive inputs
# Timing views are written with port_driver set to an empty string, so that no driver is counted into their arcs.
if {![info exists port_driver]} {
  set port_driver BUFx2_ASAP7_75t_R
}
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

# Load outputs
set_load 5 [get_ports {snap_ready kern_valid kern_last kern_data[*]}]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_load 10 [get_ports {scan_out[*]}]

# Find clock references
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival aclk]

# Snapshot interface
set snap_inputs [get_ports {snap_valid snap_last snap_data[*]}]
set_input_delay {*}$core_reference -max 320 $snap_inputs
set_input_delay {*}$core_reference -min 0 $snap_inputs
set_output_delay {*}$core_reference -max 320 [get_ports snap_ready]
set_output_delay {*}$core_reference -min 0 [get_ports snap_ready]

# Kernel interface
set kern_outputs [get_ports {kern_valid kern_last kern_data[*]}]
set_input_delay {*}$core_reference -max 400 [get_ports kern_ready]
set_input_delay {*}$core_reference -min 0 [get_ports kern_ready]
set_output_delay {*}$core_reference -max 400 $kern_outputs
set_output_delay {*}$core_reference -min 0 $kern_outputs

# AXI4-Lite interface
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_reference -max 900 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 900 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Scan interface
# The tester takes 40% of the shift period. In the other modes the scan ports carry no function, and a 20% budget
# keeps the route from the bottom edge to the farthest tile within one functional cycle. Chain 35 is on aclk.
if {$mode eq "shift"} {
  set scan_share 0.4
} else {
  set scan_share 0.2
}
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set scan_inputs [get_ports $core_scan_inputs]
set scan_outputs [get_ports $core_scan_outputs]
set core_scan_budget [expr {$scan_share * $clk_period}]
set axi_scan_budget [expr {$scan_share * $aclk_period}]
set_input_delay {*}$core_reference -max $core_scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $core_scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_input_delay {*}$axi_reference -max $axi_scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$axi_reference -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$axi_reference -max $axi_scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$axi_reference -min 0 [get_ports {scan_out[35]}]

# Scan enable in the flow
# scan_en changes only between shift and capture, under the 5 ns shift clock, while the flow runs the functional
# clocks. Its paths get the tester's 40% of the shift period and the whole cycles of the capturing clock that fit in
# 5 ns (4444 ps on clk, 3556 ps on aclk), so that the tree into the tiles is sized for its loads instead of for one
# functional cycle. Both multicycles count capture cycles, because the aclk flops of chain 35 take scan_en too, and
# hold stays on the launch edge. The multicycle is true because scan_en is held for a whole shift period: the shift
# mode of sign-off times the same paths at the real 5 ns period with the same input delay and no exception.
if {$mode eq "flow"} {
  set shift_period 5000.0
  set_input_delay {*}$core_reference -max [expr {0.4 * $shift_period}] [get_ports scan_en]
  foreach {capture period} [list clk $clk_period aclk $aclk_period] {
    set shift_cycles [expr {int(floor($shift_period / $period))}]
    set_multicycle_path -setup $shift_cycles -from [get_ports scan_en] -to [get_clocks $capture]
    set_multicycle_path -hold -end [expr {$shift_cycles - 1}] -from [get_ports scan_en] -to [get_clocks $capture]
  }
}

# Asynchronous resets
# rst_n and aresetn have no phase relation to the clocks at the pins and are taken by the reset synchronizers.
# Bound each to one clk period from its pin, and drop the hold check, which has no meaning for an asynchronous edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
