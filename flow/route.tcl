# Global and detailed routing

set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}
set_wire_rc -clock -layer $cts_wire_layer
set report_dir $out_dir/reports
file mkdir $report_dir

# Route globally
# Global routing stops with an error where demand exceeds the tracks, so such a layout never reaches detailed
# routing.
set signal_layers [expr {[info exists signal_route_layers] ? $signal_route_layers : $routing_layers}]
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $report_dir/global

# Repair timing on the global routes
repair_design {*}$repair_design_options
set setup_options [expr {[info procs hook_routed_setup_options] ne "" ? [hook_routed_setup_options] : {}}]
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
repair_timing -hold -hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_repair $report_dir/repaired

# Check antennas on the global routes
set antenna_nets [check_antennas -report_file $report_dir/antenna_global.rpt]
puts "route: $antenna_nets antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set drc_channel [open $report_dir/drc.rpt r]
set violations [regexp -all {violation type:} [read $drc_channel]]
close $drc_channel
puts "route: $violations violations after detailed routing"

# Check antennas on the wires
# The router cures antenna violations with metal bridges as it finishes, so any left here stop the run.
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
puts "route: $antenna_nets antenna violations after detailed routing"
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break the antenna rules"
}

# Save checkpoint
write_db $out_dir/route.odb
write_def $out_dir/route.def
