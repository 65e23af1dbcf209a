# Top placement

source flow/load.tcl
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}

# Spread cells for the scan stitch
global_placement -skip_io -density $place_density

# Insert the spare cells
source flow/spare_cells.tcl

# Stitch scan chains by location
source flow/xte_top/scan_stitch.tcl

# Place for timing
global_placement -skip_io -timing_driven -density $place_density
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# Buffer the inputs
# Sign-off wants a buffer between every switching input and its logic, also where the
# interface lets the ready inputs drive an enable directly and where scan_in goes straight
# into a tile. buffer_ports passes over scan_mode, which the constraints hold constant, so
# that port gets its buffer by hand. Left to itself, buffer_ports picks a delay cell.
buffer_ports -inputs -buffer_cell $port_buffer_cell
set scan_mode_buffer [insert_buffer -buffer_cell $scan_mode_buffer_cell -net scan_mode \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered]
set_dont_touch $scan_mode_buffer

# Buffer the outputs that gates drive
# Sign-off wants a buffer between every output and its logic. Most outputs come from a register or from the
# inverter after its QN; those that other gates drive get a buffer of their own at the port, kept from repair,
# which may otherwise remove it on paths with slack.
set block [ord::get_db_block]
set output_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set name output_buffer_[llength $output_buffers]
  set logic_net [odb::dbNet_create $block "[$bterm getName]_logic"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
  [$buffer findITerm A] connect $logic_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend output_buffers $name
  puts "place: [$bterm getName] gets buffer $name"
}
global_connect
if {[llength $output_buffers]} {
  set_dont_touch [get_cells $output_buffers]
}

# Build the scan enable tree
source flow/scan_enable_tree.tcl

# Repair slew and capacitance
repair_design {*}$repair_design_options
detailed_placement
estimate_parasitics -placement
puts "place: after repair_design"
report_worst_slack -max
report_tns

# Repair setup
repair_timing -setup

# Repair slew again
# Setup repair downsizes drivers that have slack, and some then miss the slew limit. The
# feeder margin lets repair grow a driver ahead of the buffers that it adds, which the
# minimum-size inverters after the feeder's registers need.
repair_design -feeder_margin 20 {*}$repair_design_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
set report_dir $out_dir/reports
file mkdir $report_dir
puts "place: after repair_timing and detailed placement"
report_worst_slack -max
report_tns
report_worst_slack -max > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/design_rules.rpt
report_design_area > $report_dir/area.rpt
report_cell_usage > $report_dir/cells.rpt

# Save checkpoint
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# Report the functional mode
# The flow's constraints leave scan_en free under its multicycle. The func mode holds it at 0, as
# sign-off does, so that the report shows the functional paths alone.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(XTE_SDC)
puts "place: func mode"
report_worst_slack -max
report_tns
report_worst_slack -max > $report_dir/func_wns.rpt
report_tns > $report_dir/func_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 > $report_dir/func_setup_paths.rpt

# Estimate static drop
# The platform leaves M8 and M9 without resistance, which stops the analysis. The tiles' timing
# views carry no power, so this covers the top's own cells and the SRAMs only.
set_layer_rc -layer M8 -resistance $pdn_m8_resistance
set_layer_rc -layer M9 -resistance $pdn_m9_resistance
puts "place: static drop of the top's cells and SRAMs, without the tiles' current"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $report_dir/ir_$net.csv
}

