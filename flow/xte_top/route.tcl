# Top routing

source flow/route.tcl

# Repair timing on the extracted wires
# Hold across the clk and aclk handoff lost up to 15 ps between the global and the detailed
# routes, which the hold margin of the earlier repairs did not cover.
repair_routed_timing -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage routed $report_dir/routed

# Check the repaired routes
detailed_route -check_only -output_drc $report_dir/drc_repaired.rpt
set drc_channel [open $report_dir/drc_repaired.rpt r]
set violations [regexp -all {violation type:} [read $drc_channel]]
close $drc_channel
puts "route: $violations violations after the repair of the routed timing"
if {$violations > 0} {
  error "route: the repaired routes break $violations rules"
}

# Save checkpoint
write_db $out_dir/route.odb
write_def $out_dir/route.def
