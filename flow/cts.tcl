# Clock tree and timing repair

source flow/load.tcl
source flow/report.tcl
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}

# Build the tree
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival, which the constraints find only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(XTE_SDC)

# Order the scan chains along the tree
estimate_parasitics -placement
source flow/scan_order.tcl

# Repair the clock nets and the design rules
estimate_parasitics -placement
repair_clock_nets
repair_design
detailed_placement
estimate_parasitics -placement
report_stage cts_tree $out_dir/reports/tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts $out_dir/reports

# Save checkpoint
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
