# Fill, extraction and final timing

set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save checkpoint
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

# Time the extracted layout at both corners and in every mode
# Each corner reads the parasitics by name, as sign-off's sessions do.
source flow/parasitics.tcl
extract_for_timing final $out_dir/final.def
foreach timing_corner [string tolower $corners] {
  read_spef -corner $timing_corner $out_dir/final.spef
}
report_mode_stages final $out_dir/reports

# Time each corner as sign-off does
# These are the stage's figures. The router's reports above take other reference registers for the port budgets.
set timed [time_corners $out_dir/final.def [list [list SS $out_dir/final.spef final] [list FF $out_dir/final.spef final]]]
set channel [open $out_dir/timing.txt w]
foreach mode {func shift} {
  lassign [dict get $timed final $mode SS] setup
  lassign [dict get $timed final $mode FF] - hold
  set line [format "final timing: %-5s setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
  puts $line
  puts $channel $line
}
close $channel
