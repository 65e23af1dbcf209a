# Seward-XTE lane tile constraints

# Select mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow runs without it, with the functional clock and with scan_en
# left free, so that shift paths are repaired with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "xte_tile.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 5000.0
} else {
  set clk_period 888.9
}
create_clock -name clk -period $clk_period [get_ports clk]

# Propagate clock after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock margins
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Design rules
# No tile register may drive more than 24 loads, and every driver is held to the same limit.
set_max_fanout 24 [current_design]
# Limit slew to half of the library's 320 ps so that no stage loses a large part of the cycle to one slow edge.
set_max_transition 160 [current_design]

# scan_en stays low in functional operation, so the func mode holds it at 0 and times only its own paths. The shift
# mode leaves it free, so that it times the shift paths, the capture paths and the paths from scan_en to the scan
# flops' SE pins and the clock gates' test enables, which scan_en switches between shift and capture.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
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
set_load 10 [get_ports {drain_valid drain_coef[*] scan_out[*]}]

# Find clock reference
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# Port budgets
# Every signal port meets a register of the top, one per tile (hub feed, drain request, scale, reset), or for
# scan the top's scan ports. The farthest tile lies about 270 um of top-level wiring from the hub. Estimated at the
# slow corner with RVT cells and 5% derate, the top needs for an input about 88 ps of clock to output, 257 ps for
# three BUFx4 stages and 68 ps of wire (90 um each at 0.173 fF/um and 32 ohm/um) and up to 30 ps of skew, which is
# 443 ps. An output needs the same wire, about 90 ps for the 8:1 drain multiplexer, 32 ps of setup and the skew,
# which is 477 ps. The top therefore gets 60% of the period (533 ps at 888.9 ps), with 56 to 90 ps to spare.
# The tile keeps 355 ps, of which about 190 ps is used (output register and pin buffer, plus 27 ps of
# uncertainty). The minimum is 0, so that hold is met inside the tile whatever the top's path. Shift mode keeps
# the same split of its 5 ns period.
set top_budget [expr {0.6 * $clk_period}]

# Feed interface
set feed_inputs [get_ports {feed_valid feed_first feed_hold feed_dec[*] feed_live[*] feed_res[*]}]
set_input_delay {*}$core_reference -max $top_budget $feed_inputs
set_input_delay {*}$core_reference -min 0 $feed_inputs

# Drain interface
set drain_inputs [get_ports {drain_req drain_index[*] cfg_scale[*]}]
set drain_outputs [get_ports {drain_valid drain_coef[*]}]
set_input_delay {*}$core_reference -max $top_budget $drain_inputs
set_input_delay {*}$core_reference -min 0 $drain_inputs
set_output_delay {*}$core_reference -max $top_budget $drain_outputs
set_output_delay {*}$core_reference -min 0 $drain_outputs

# Reset from the top register
set_input_delay {*}$core_reference -max $top_budget [get_ports rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_n]

# Scan interface
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_reference -max $top_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $top_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# Scan enable in the flow
# scan_en changes only between shift and capture, under the 5 ns shift clock, but the flow runs the functional clock.
# Its paths therefore get the top's 60% of the shift period as input delay and five functional cycles (4444 ps, the
# most that fit in one shift period), so that placement buffers it for the fanout limit instead of for 355 ps.
# Hold keeps the launch edge. scan_in and the chain paths stay at the functional period, so shift hold is repaired.
# The multicycle is true because scan_en is held for a whole shift period: the shift mode of sign-off times the
# same paths at the real 5 ns period with the same input delay and no exception.
if {$mode eq "flow"} {
  set shift_period 5000.0
  set shift_cycles [expr {int(floor($shift_period / $clk_period))}]
  set_input_delay {*}$core_reference -max [expr {0.6 * $shift_period}] [get_ports scan_en]
  set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
}
