# Top routed timing

set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/xte_top/modes.tcl
set report_dir $out_dir/reports
file mkdir $report_dir

# Extract the routed wires
source flow/parasitics.tcl
extract_for_timing timing
foreach timing_corner [string tolower $corners] {
  read_spef -corner $timing_corner $out_dir/timing.spef
}

# Report the flow constraints, then each sign-off mode
report_stage timing_flow $report_dir/flow
foreach corner [string tolower $corners] {
  report_clock_latency -scenes $corner -include_internal_latency > $report_dir/latency_$corner.rpt
  report_clock_skew -scenes $corner -include_internal_latency > $report_dir/skew_$corner.rpt
  report_clock_skew -scenes $corner -hold -include_internal_latency >> $report_dir/skew_$corner.rpt
}
report_modes timing $report_dir
