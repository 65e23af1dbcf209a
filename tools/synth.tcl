# Synthesis script

# Read arguments
# Usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC FILELIST THREADS
lassign $argv level out_dir sdc file_list threads
foreach name {level out_dir sdc file_list threads} {
  if {[set $name] eq ""} {
    puts stderr "synth.tcl: missing argument $name"
    exit 2
  }
}
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
puts "synthesis: $level into $out_dir ($synth_vt at the slow corner)"

# Read slow-corner libraries
# Where the kit ships two releases of a library (SIMPLE RVT FF), the newest is read.
foreach vt $synth_vt {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] end]
  }
}

# Read macro views last, because the first library read sets the time unit
foreach lib [expr {[info exists synth_macro_libs] ? $synth_macro_libs : {}}] {
  if {![file exists $lib]} {
    puts stderr "synth.tcl: no macro library $lib"
    exit 2
  }
  read_liberty $lib
}
set_dont_use $synth_dont_use
set_thread_count $threads

# Keep registers as written
# The tile copies its mark, select and sign registers on purpose to stay within 24 loads,
# so equal registers must not be merged back into one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read design
set files {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list_channel
set boxes {}
foreach box [expr {[info exists synth_blackboxes] ? $synth_blackboxes : {}}] {
  lappend boxes -blackbox $box
}
read_rtl -top $synth_top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -effort $synth_effort -stages $out_dir/stages

# Write netlist and reports
write_netlist -noattr $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 total 0]
set usage [open $out_dir/cells.rpt r]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
    dict incr counts total $count
  }
}
close $usage
set total [dict get $counts total]
set summary [open $out_dir/vt.rpt w]
foreach vt {R L SL} {
  set share [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
  puts $summary [format "%-3s %7d %6.2f%%" $vt [dict get $counts $vt] $share]
}
puts $summary [format "all %7d" $total]
close $summary
puts "synthesis: $total cells, SLVT [dict get $counts SL]"
