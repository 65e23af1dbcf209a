# Stage reports

# Report timing, design rules and area of a stage
# Setup is read at the slow corner and hold at the fast one, and both at every corner go to the files.
proc report_stage {stage report_dir} {
  file mkdir $report_dir
  set setup_wns [worst_slack -max -corner ss]
  set setup_tns [total_negative_slack -max -corner ss]
  set hold_wns [worst_slack -min -corner ff]
  set hold_tns [total_negative_slack -min -corner ff]
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
  foreach corner {ss ff} {
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {fanout capacitance slew input_pins} -digits 1 > $report_dir/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -fields {fanout capacitance slew input_pins} -digits 1 > $report_dir/hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/design_rules.rpt
  report_clock_skew > $report_dir/skew.rpt
  report_design_area > $report_dir/area.rpt
  report_cell_usage > $report_dir/cells.rpt
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts "$stage: $cells cells without fill. [string trim [exec cat $report_dir/area.rpt]]"
}

# Report the flow constraints and then each sign-off mode
# The constraints are read again in each mode after the parasitics, because the port budgets count from the
# registers' clock arrivals, which the parasitics move. This comes after the checkpoint is written.
proc report_mode_stages {stage report_dir} {
  read_sdc $::env(XTE_SDC)
  report_stage $stage $report_dir
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(XTE_SDC)
    report_stage ${stage}_$mode $report_dir/$mode
  }
  unset ::env(SIGNOFF_MODE)
  read_sdc $::env(XTE_SDC)
}
