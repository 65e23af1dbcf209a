# Routed timing of one mode and corner in the open timer

# Sign-off times each mode and corner in a session of the open timer, and the constraints take each port's
# reference register in that session. The router's timer takes other registers (it clocks those behind a clock
# gate with its test enable held), which moved the top's scan_out[30] slack by 36 ps. So the routed stages read
# their figures here, and the ECO stage repairs against the constraints written here, which name the registers.
set level $::env(XTE_LEVEL)
set out_dir $::env(XTE_OUT)
set corner $::env(XTE_CORNER)
set name $::env(XTE_NAME)
set mode $::env(XTE_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
file mkdir $out_dir

# Read the kit, the macros and the routed layout
# The sequential libraries are read as sign-off reads them (flow/kit_liberty.tcl).
source flow/kit_liberty.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags [dict create RVT R LVT L SLVT SL]
foreach vt $synth_vt {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach lef [expr {[info exists macro_lefs] ? $macro_lefs : {}}] {
  read_lef $lef
}

foreach vt $synth_vt {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [kit_library $platform $group $vt $corner $out_dir/liberty_[string tolower $corner]]
  }
}
foreach lib [expr {[info exists macro_libs] ? $macro_libs : {}}] {
  read_liberty $lib
}
read_def $::env(XTE_DEF)
read_spef $::env(XTE_SPEF)

# Time the mode
# A session reads one mode, because constraints read again add to those before them.
set ::clock_tree_built 1
set corner_name [string tolower $corner]
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(XTE_SDC)
unset ::env(SIGNOFF_MODE)
write_sdc -no_timestamp $out_dir/${name}_${mode}_$corner_name.sdc
set line [format "sta: %-5s %s setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
puts $line
set summary [open $out_dir/${name}_${mode}_$corner_name.txt w]
puts $summary $line
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 > $out_dir/${name}_setup_${mode}_$corner_name.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 > $out_dir/${name}_hold_${mode}_$corner_name.rpt
