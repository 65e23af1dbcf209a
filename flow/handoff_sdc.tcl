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
file mkdir $out_dir
set mode $::env(XTE_MODE)
set corner $::env(XTE_CORNER)
set corner_name [string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags [dict create RVT R LVT L SLVT SL]
foreach vt $synth_vt {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach lef [expr {[info exists macro_lefs] ? $macro_lefs : {}}] {
  read_lef $lef
}

# Read the libraries of the corner
# The sequential libraries are read as sign-off reads them (flow/kit_liberty.tcl).
source flow/kit_liberty.tcl
foreach vt $synth_vt {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [kit_library $platform $group $vt $corner $out_dir/liberty_[string tolower $corner]]
  }
}
foreach lib [expr {[info exists macro_libs] ? $macro_libs : {}}] {
  read_liberty $lib
}

# Read the routed netlist and the parasitics of the corner
set rc_corner [dict get {SS max TT nominal FF min} $corner]
read_verilog $::env(XTE_INPUT)
link_design $synth_top
read_spef $::env(XTE_PARASITICS)/${synth_top}_$rc_corner.spef

# Resolve the clock references of the mode
# With one corner loaded, the source constraints take the register nearest this corner's mean clock arrival,
# exactly as at sign-off.
set source_sdc $::env(XTE_SDC)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $source_sdc
unset ::env(SIGNOFF_MODE)
set name ${synth_top}_${mode}_$corner_name
set written $out_dir/${name}_written.sdc
write_sdc -no_timestamp $written

# Report the reference register of each clock
set channel [open $written]
set references {}
while {[gets $channel line] >= 0} {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> clock_name pin_name]} {
    dict set references $clock_name $pin_name 1
  }
}
close $channel
dict for {clock_name pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock_name budgets count from [dict size $pins] registers: [dict keys $pins]"
  }
  puts "sdc: $clock_name budgets from [lindex [dict keys $pins] 0] at $corner, $rc_corner RC"
}

# Write the constraints with their reasons
set commands [source_commands $source_sdc]
set input [open $written]
set output [open $out_dir/$name.sdc w]
set rc_name [dict get {max maximum nominal nominal min minimum} $rc_corner]
puts $output "# $synth_top constraints, $mode mode, $corner corner"
puts $output "#"
puts $output "# Written by the timer from [file tail $source_sdc] with SIGNOFF_MODE=$mode, on the routed netlist at $corner with"
puts $output "# $rc_name RC. The port budgets of each clock count from the clock pin of the register nearest the"
puts $output "# clock's mean arrival at this corner. Use this file with $name.lib. Times are in ps and"
puts $output "# capacitances in fF. The comments above the exceptions are those of the source."
set last_reason {}
while {[gets $input line] >= 0} {
  if {[regexp {^([a-z_]+)} $line -> command_name] && $command_name in $reasoned_commands} {
    set full $line
    while {[string index $full end] eq "\\" && [gets $input next] >= 0} {
      append full "\n" $next
    }
    set reason [find_reason $commands $command_name [regexp -all -inline -- {-[a-z_]+} $full]]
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
puts "sdc: wrote $name.sdc with [dict size $references] clock references"
