# Placement

source flow/load.tcl
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}

# Spread cells for the scan stitch
global_placement -density $place_density

# Insert the spare cells
source flow/spare_cells.tcl

# Stitch scan chains by location
source flow/scan_stitch.tcl

# Buffer the ports
# Every switching port needs a cell of its own between it and the logic, which repair adds only where a port
# has many loads. Left to itself the command picks a delay cell, which suits the inputs, whose minimum delay is
# 0, but leaves each output too weak for the top's nets.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer_cell

# Place for timing
# The placer's own repair passes run on a half-spread placement, and what they add stays, so they are kept
# virtual here and the design rules are repaired once on the final placement.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# Build the scan enable tree
source flow/scan_enable_tree.tcl

# Repair slew, capacitance and fanout
repair_design
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
set report_dir $out_dir/reports
file mkdir $report_dir
puts "place: after repair and detailed placement"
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

# Count the scan enable tree
set tree_nets [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
set tree_cells 0
set tree_sinks 0
while {[llength $tree_nets]} {
  set tree_nets [lassign $tree_nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_sinks
      continue
    }
    incr tree_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
      }
    }
  }
}
puts "place: $scan_enable_port tree of $tree_cells buffers and inverters to $tree_sinks pins"

# Check constraints and supplies
# A placed database with an unconstrained endpoint or an open supply pin must
# not reach the later stages, so both stop the run here.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "place: the constraints leave endpoints or registers untimed"
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "place: $open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Save checkpoint
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# Report functional paths with scan held off
# The flow constraints time the shift paths too. Holding scan_en at 0 here,
# after the checkpoint is written, shows the worst paths of functional
# operation alone.
set_case_analysis 0 [get_ports $scan_enable_port]
puts "place: functional paths (scan_en held at 0)"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 > $report_dir/func_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/func_ends.rpt

