# Stage start-up

# Read settings
set level $::env(XTE_LEVEL)
set out_dir $::env(XTE_OUT)
set corner [expr {[info exists ::env(XTE_CORNER)] ? $::env(XTE_CORNER) : "SS"}]
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Read the tool's hooks
# A hook is a procedure for a step that only some tools have, and a stage calls it where it exists.
if {[info exists ::env(XTE_HOOKS)]} {
  source $::env(XTE_HOOKS)
}

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags [dict create RVT R LVT L SLVT SL]
foreach vt $synth_vt {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach lef [expr {[info exists macro_lefs] ? $macro_lefs : {}}] {
  read_lef $lef
}

# Read libraries of each corner
# XTE_CORNERS (for example "SS FF") loads several corners into one session. The settings are read again for each,
# because a level's macro views follow the corner. Where the kit ships two releases of a library (SIMPLE RVT FF),
# the newest is read.
set corners [expr {[info exists ::env(XTE_CORNERS)] ? $::env(XTE_CORNERS) : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  source flow/$level/settings.tcl
  foreach vt $synth_vt {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$corner_option \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] end]
    }
  }
  foreach lib [expr {[info exists macro_libs] ? $macro_libs : {}}] {
    read_liberty {*}$corner_option $lib
  }
}
set corner [lindex $corners 0]
source flow/$level/settings.tcl

# Read design
if {[string match *.odb $::env(XTE_INPUT)]} {
  read_db $::env(XTE_INPUT)
} else {
  read_verilog $::env(XTE_INPUT)
  link_design $synth_top
}
read_sdc $::env(XTE_SDC)
source $platform/setRC.tcl
if {[info exists estimate_from_rules] && $estimate_from_rules && [info procs hook_estimate_rules] ne ""} {
  hook_estimate_rules $platform/rcx_patterns.rules
}
set_dont_use $synth_dont_use
if {[info exists layout_dont_use]} {
  set_dont_use $layout_dont_use
}
set repair_design_options [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
if {[info exists repair_slew_margin]} {
  lappend repair_design_options -slew_margin $repair_slew_margin
}
if {[info exists noise_cures] && !$noise_cures && [info procs hook_noise_cures_off] ne ""} {
  hook_noise_cures_off
}
puts "stage: $level from $::env(XTE_INPUT) at [join $corners {, }]"
