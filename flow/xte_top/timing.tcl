# Top routed timing

set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/xte_top/modes.tcl
set report_dir $out_dir/reports
file mkdir $report_dir

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/timing.spef
read_spef $out_dir/timing.spef

# Report the flow constraints, then each sign-off mode
report_stage timing_flow $report_dir/flow
foreach corner [string tolower $corners] {
  report_clock_latency -scenes $corner -include_internal_latency > $report_dir/latency_$corner.rpt
  report_clock_skew -scenes $corner -include_internal_latency > $report_dir/skew_$corner.rpt
  report_clock_skew -scenes $corner -hold -include_internal_latency >> $report_dir/skew_$corner.rpt
}
report_modes timing $report_dir
