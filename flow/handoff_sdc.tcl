# Hand-off constraints

# Commands whose reason is carried into the written constraints
set reasoned_commands {
  set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_disable_timing set_clock_latency set_timing_derate set_sense set_logic_zero set_logic_one
}

# Split a constraints file into commands, each with the comment lines right above it
# Code lines between the comment and the command (an if, another command) are passed over, so a comment
# above a group of commands is the reason of each.
proc source_commands {path} {
  set channel [open $path]
  set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
  close $channel
  set commands {}
  set comment {}
  set after_comment 0
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} {
      set comment {}
    } elseif {[string index $text 0] eq "#"} {
      if {!$after_comment} {
        set comment {}
      }
      lappend comment $text
      set after_comment 1
      continue
    } elseif {[regexp {^([a-z_]+)} $text -> name]} {
      lappend commands [list $name [regexp -all -inline -- {-[a-z_]+} $text] $comment]
    }
    set after_comment 0
  }
  return $commands
}

# Find the reason of a written command: the comment of the source command of the same name whose options it
# carries, the most options winning
proc find_reason {commands name options} {
  set best -1
  set reasons {}
  foreach command $commands {
    lassign $command source_name source_options comment
    if {$source_name ne $name} {
      continue
    }
    set shared 0
    foreach option $source_options {
      if {$option ni $options} {
        set shared -1
        break
      }
      incr shared
    }
    if {$shared > $best} {
      set best $shared
      set reasons [list $comment]
    } elseif {$shared == $best && $comment ni $reasons} {
      lappend reasons $comment
    }
  }
  if {$best < 0 || [llength $reasons] != 1 || ![llength [lindex $reasons 0]]} {
    error "no single written reason for $name [join $options] in the source constraints"
  }
  return [lindex $reasons 0]
}

# Read the kit and the level's macros
# This is a session of the open timer, which leaves the registers behind a clock gate with its test enable held
# at 1 unclocked. A reference register chosen by the router's timer in shift mode can be one of them, and every
# port budget on it would then go untimed here.
set level $::env(XTE_LEVEL)
set out_dir $::env(XTE_OUT)
set mode $::env(XTE_MODE)
set corners $::env(XTE_CORNERS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [lindex $corners 0]
source flow/$level/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags [dict create RVT R LVT L SLVT SL]
foreach vt $synth_vt {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach lef [expr {[info exists macro_lefs] ? $macro_lefs : {}}] {
  read_lef $lef
}

# Read the libraries of every corner of the mode
# The settings are read again for each corner, because the macros' views follow it. The newer FF release of
# the SIMPLE library has XOR and half adder arcs that the SS release lacks, and the timer's warning on each
# would read as a missing name in the constraints check of the log.
define_corners {*}[string tolower $corners]
suppress_message STA 1111
foreach corner $corners {
  source flow/$level/settings.tcl
  foreach vt $synth_vt {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner [string tolower $corner] \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] end]
    }
  }
  foreach lib [expr {[info exists macro_libs] ? $macro_libs : {}}] {
    read_liberty -corner [string tolower $corner] $lib
  }
}

# Read the routed netlist and the parasitics: the slow corner with maximum RC, the typical with nominal and the
# fast with minimum
read_verilog $::env(XTE_INPUT)
link_design $synth_top
set rc_corners {SS max TT nominal FF min}
foreach corner $corners {
  read_spef -corner [string tolower $corner] \
    $::env(XTE_PARASITICS)/${synth_top}_[dict get $rc_corners $corner].spef
}

# Resolve the clock references of the mode
set source_sdc $::env(XTE_SDC)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $source_sdc
unset ::env(SIGNOFF_MODE)
set written $out_dir/${synth_top}_${mode}_written.sdc
write_sdc -no_timestamp $written

# Choose one reference register per clock
# Timed one corner at a time, as at sign-off, the source constraints take at each corner the register whose clock
# arrival, midway between early and late, is nearest that corner's mean. Those registers differ between corners,
# and the timer keeps one reference pin per port and clock edge, so the written file names one register for both
# budgets of a port. The maximum budgets move with the reference's late arrival and the minimum budgets with its
# early arrival, so the written reference is the register whose early and late arrivals come nearest those of each
# corner's own reference: the one whose largest difference over the loaded corners and both arrivals is smallest,
# the first by name among equals. The arrivals come from the clock arrival procedures that the source constraints
# load with their port budget helper.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
set references {}
foreach clock_name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  lassign [::clock_arrival::measure $clock_name] name pins means
  if {![dict size $means]} {
    continue
  }
  set arrivals {}
  foreach pin_name [lsort [lmap pin [dict keys $pins] { get_full_name $pin }]] {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set rising [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set early [::clock_arrival::edges $vertex rise min]
    set late [::clock_arrival::edges $vertex rise max]
    set row {}
    dict for {corner_key mean} $means {
      set key [list $name $corner_key rise]
      if {![dict exists $early $key] || ![dict exists $late $key]} {
        error "no early and late arrival of $name at $pin_name, corner $corner_key"
      }
      dict set row $corner_key [list [ps [expr {abs([dict get $rising $name $corner_key] - $mean)}]] \
        [ps [dict get $early $key]] [ps [dict get $late $key]]]
    }
    dict set arrivals $pin_name $row
  }
  if {![dict size $arrivals]} {
    error "no register of $name is reached by a rising edge"
  }

  # The register that a session with one corner loaded takes at each corner
  set own {}
  foreach corner_key [dict keys $means] {
    set best {}
    dict for {pin_name row} $arrivals {
      set off [lindex [dict get $row $corner_key] 0]
      if {$best eq {} || $off < [lindex $best 0]} {
        set best [list $off $pin_name]
      }
    }
    dict set own $corner_key [lindex $best 1]
  }

  # The register nearest to them by early and late arrival at every corner
  set best {}
  dict for {pin_name row} $arrivals {
    set worst 0.0
    dict for {corner_key own_pin} $own {
      foreach index {1 2} {
        set gap [expr {abs([lindex [dict get $row $corner_key] $index] \
          - [lindex [dict get $arrivals $own_pin $corner_key] $index])}]
        set worst [expr {max($worst, $gap)}]
      }
    }
    if {$best eq {} || $worst < [lindex $best 0]} {
      set best [list $worst $pin_name]
    }
  }
  dict set references $name [lindex $best 1]
  set own_list [join [lmap {corner_key own_pin} $own { format "%s %s" $corner_key $own_pin }] ", "]
  puts [format "sdc: %s budgets from %s, early and late arrivals within %.2f ps of each corner's own reference (%s)" \
    $name [lindex $best 1] [lindex $best 0] $own_list]
}

# Write the constraints with their reasons
# The driving cell loses its library, which names one corner's file when several corners are loaded, and a
# command that each corner's copy of a library repeats is written once.
set commands [source_commands $source_sdc]
set input [open $written]
set output [open $out_dir/${synth_top}_$mode.sdc w]
set corner_names [lmap corner $corners {
  format "%s (%s RC)" $corner [dict get {SS maximum TT nominal FF minimum} $corner]
}]
puts $output "# $synth_top constraints, $mode mode"
puts $output "#"
puts $output "# Written by the timer from [file tail $source_sdc] with SIGNOFF_MODE=$mode, on the routed netlist"
puts $output "# at [join $corner_names {, }]. The port budgets of each clock count from the clock"
puts $output "# pin of the register whose early and late arrivals come nearest, at all of those corners, those"
puts $output "# of the register nearest the corner's mean clock arrival. Times are in ps and capacitances in"
puts $output "# fF. The comments above the exceptions are those of the source."
set last_reason {}
set seen {}
set replaced 0
while {[gets $input line] >= 0} {
  if {[dict exists $seen $line]} {
    continue
  }
  if {[regexp {^[a-z_]+ .*[^\\]$} $line]} {
    dict set seen $line 1
  }
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {[string match *-reference_pin* $line]} {
    if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> clock_name pin_name] || ![dict exists $references $clock_name]} {
      error "no reference register chosen for: $line"
    }
    set line [string map [list "\{$pin_name\}" "\{[dict get $references $clock_name]\}"] $line]
    incr replaced
  }
  if {[regexp {^([a-z_]+)} $line -> name] && $name in $reasoned_commands} {
    set full $line
    while {[string index $full end] eq "\\" && [gets $input next] >= 0} {
      append full "\n" $next
    }
    set reason [find_reason $commands $name [regexp -all -inline -- {-[a-z_]+} $full]]
    if {$reason ne $last_reason} {
      puts $output ""
      puts $output [join $reason "\n"]
    }
    set last_reason $reason
    puts $output $full
    continue
  }
  if {![string match #* $line]} {
    set last_reason {}
  }
  puts $output $line
}
close $input
close $output
puts "sdc: wrote ${synth_top}_$mode.sdc, $replaced port budgets given their reference register"
