# Routed timing, one corner a session

# Sign-off times each corner in a session of its own, and the constraints take each port's reference register at
# the corner that is loaded. With several corners loaded, the reference is a register that suits all of them, and
# a port path's slack moved by up to 36 ps, so the final figures are read here one corner at a time.
set ::clock_tree_built 1
source flow/load.tcl
set report_dir $out_dir/reports
file mkdir $report_dir
read_spef $::env(XTE_PARASITICS)

# Report each mode
set name [string tolower $corner]
set summary [open $out_dir/summary_$name.txt w]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(XTE_SDC)
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set line [format "timing: %-5s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  puts $line
  puts $summary $line
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pins} -digits 1 > $report_dir/setup_${mode}_$name.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pins} -digits 1 > $report_dir/hold_${mode}_$name.rpt
}
close $summary
