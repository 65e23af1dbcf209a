# Clock balance of the routed top

# Load one corner, as sign-off times it
set ::clock_tree_built 1
source flow/load.tcl
set ::env(SIGNOFF_MODE) func
read_sdc $::env(XTE_SDC)
set report_dir $out_dir/reports
file mkdir $report_dir
set corner_name [string tolower $corner]

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/gap_$corner_name.spef
read_spef $out_dir/gap_$corner_name.spef

# Measure the register gap
# mean_clock_arrival comes with the clock reference procedures that the constraints source. It
# leaves the tiles and SRAMs out, so it compares the top's own clk and aclk registers.
set clk_mean [mean_clock_arrival clk]
set aclk_mean [mean_clock_arrival aclk]
puts [format "gap: %s clk registers %.1f ps, aclk registers %.1f ps, aclk - clk %.1f ps" \
  $corner $clk_mean $aclk_mean [expr {$aclk_mean - $clk_mean}]]

# Report the worst handoff paths both ways
foreach {from to} {aclk clk clk aclk} {
  foreach check {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      error "gap: no $check path from $from to $to at $corner"
    }
    puts [format "gap: %s %s to %s %s slack %.1f ps" $corner $from $to \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack]]
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 5 \
      -endpoint_path_count 1 -fields {fanout capacitance slew input_pins} -digits 1 \
      > $report_dir/${from}_to_${to}_${check}_$corner_name.rpt
  }
}
