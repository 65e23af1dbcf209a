#!/usr/bin/env tclsh
# Standalone constraints check

proc fail {message} {
  puts "check_sdc: FAIL: $message"
  exit 1
}

proc progress {message} {
  puts "check_sdc: $message"
  flush stdout
}

# Time one level with one set of constraints, inside the timer
# The driver below passes the session's inputs through the environment. The macros' LEFs are read too, so
# that the clock references of the source constraints leave the macros out as at sign-off.
if {[info commands link_design] ne ""} {
  foreach name {level corner netlist spef sdc mode macro_lefs macro_libs out} {
    set $name $::env(XTE_CHECK_[string toupper $name])
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  # Read the cell libraries of the corner, then the macros
  # The cell libraries come first because the first library read sets the time unit, and the kit's cells are in ps.
  # The sequential libraries are read as sign-off reads them (flow/kit_liberty.tcl).
  suppress_message STA 1212
  source flow/kit_liberty.tcl
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [kit_library $platform $group $vt $corner $out/liberty]
    }
  }
  foreach library $macro_libs {
    read_liberty $library
  }

  # Read the netlist and its parasitics
  read_verilog $netlist
  link_design $level
  read_spef $spef

  # Read the constraints
  # The constraints come after the parasitics, because the port budgets of the source constraints take their
  # reference register from the clock arrivals.
  set ::clock_tree_built 1
  if {$mode ne ""} {
    set ::env(SIGNOFF_MODE) $mode
  } else {
    unset -nocomplain ::env(SIGNOFF_MODE)
  }
  read_sdc $sdc
  write_sdc -no_timestamp $out/effective.sdc

  # Record the worst slack of each path group
  set channel [open $out/slack.tsv w]
  foreach check {max min} {
    foreach group [sta::path_group_names] {
      foreach end [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] {
        puts $channel [join [list group $check $group [get_property $end slack]] \t]
      }
    }
  }

  # Record the slack at every endpoint and port
  # A port delay or an exception that goes missing shows at the ports or endpoints that it bounds, even where it
  # moves no worst slack.
  set pins [concat [lmap port [get_ports *] { sta::get_port_pin $port }] [sta::endpoints]]
  foreach pin $pins {
    set name [get_full_name $pin]
    set value [sta::pin_sim_logic_value $pin]
    foreach check {max min} {
      set slack [expr {$value in {0 1} ? "constant $value" : [get_property $pin slack_$check]}]
      puts $channel [join [list pin $check $name $slack] \t]
    }
  }
  close $channel
  exit 0
}

# Parse options
set options [dict create level "" mode "" corner "" sdc "" netlist "" spef "" macro_lefs "" macro_libs "" out "" \
  tolerance 1.0 threads 4]
set arguments $argv
while {[llength $arguments]} {
  set key [string range [lindex $arguments 0] 1 end]
  if {![string match -* [lindex $arguments 0]] || ![dict exists $options $key] || [llength $arguments] < 2} {
    fail "bad argument '[lindex $arguments 0]'"
  }
  dict set options $key [lindex $arguments 1]
  set arguments [lrange $arguments 2 end]
}
dict with options {}
foreach key {level mode corner sdc netlist spef out} {
  if {[set $key] eq ""} {
    fail "give -$key"
  }
}
set source_sdc constraints/$level.sdc
foreach path [list $sdc $source_sdc $netlist $spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Refuse constraints that still depend on the sign-off installation, and exceptions without a reason
# A reason is a comment above the command, with no blank line between them. The timer's section banners and
# the heading between two of them are no reason.
set exceptions {
  set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_disable_timing set_clock_latency set_timing_derate set_sense set_logic_zero set_logic_one
}
set channel [open $sdc]
set reason 0
set heading 0
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^#+$} $line]} {
    set reason 0
    set heading 1
    continue
  }
  if {[string match #* $line]} {
    set reason [expr {!$heading}]
    set heading 0
    continue
  }
  set heading 0
  if {[string trim $line] eq ""} {
    set reason 0
    continue
  }
  foreach pattern {{^\s*source\M} {::env\(} {at_mean_arrival}} {
    if {[regexp -- $pattern $line]} {
      fail "$sdc line $number still depends on the sign-off installation: $line"
    }
  }
  if {[regexp {^([a-z_]+)} $line -> command] && $command in $exceptions && !$reason} {
    fail "$sdc line $number has no reason above it: $line"
  }
}
close $channel

# Run one session: source or standalone constraints
proc run_session {kind} {
  global level mode corner sdc source_sdc netlist spef macro_lefs macro_libs out threads
  set folder $out/$kind
  file delete -force $folder
  file mkdir $folder
  set libraries [string map [list %corner% [string tolower $corner]] $macro_libs]
  array set ::env [list \
    XTE_CHECK_LEVEL $level XTE_CHECK_CORNER $corner XTE_CHECK_NETLIST $netlist \
    XTE_CHECK_SPEF $spef \
    XTE_CHECK_SDC [expr {$kind eq "source" ? $source_sdc : $sdc}] \
    XTE_CHECK_MODE [expr {$kind eq "source" ? $mode : ""}] \
    XTE_CHECK_MACRO_LEFS $macro_lefs XTE_CHECK_MACRO_LIBS $libraries XTE_CHECK_OUT $folder]
  progress "timing $level $mode at $corner with the $kind constraints"
  if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] > $folder/session.log 2>@1}]} {
    fail "the $kind session stopped, see $folder/session.log"
  }

  # Stop on any warning but those of filler and tap cells, which have no timing
  set channel [open $folder/session.log]
  while {[gets $channel line] >= 0} {
    if {[regexp -nocase {error|warning} $line]
        && ![regexp {ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)\S* has no liberty cell} $line]} {
      fail "the $kind session reported: $line"
    }
  }
  close $channel
  set slack [dict create]
  set channel [open $folder/slack.tsv]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind_of_row check name value
    dict set slack $kind_of_row $check $name $value
  }
  close $channel
  return $slack
}

# Read a recorded slack: a number, "none" where no path is timed, or the constant of a pin under case analysis
proc slack_value {slack kind check name} {
  if {![dict exists $slack $kind $check $name]} {
    return missing
  }
  set value [dict get $slack $kind $check $name]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  if {[string match constant* $value]} {
    return $value
  }
  return none
}

# Compare two recorded slacks: the difference in ps, or "" where both are the same kind of non-number
proc difference {before after} {
  if {[string is double -strict $before] && [string is double -strict $after]} {
    return [expr {$after - $before}]
  }
  if {$before eq $after} {
    return ""
  }
  return mismatch
}

proc show {value {sign ""}} {
  if {[string is double -strict $value]} {
    return [format %${sign}.2f $value]
  }
  if {$value eq ""} {
    return -
  }
  return $value
}

# Read the constraints that a session held, less comments and reference pins
# Both sessions write what they hold in the same form, so a command that is missing or changed shows even
# where it moves no slack.
proc held_constraints {folder} {
  set channel [open $folder/effective.sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set commands {}
  foreach line [split $text \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      regsub -all {\s+} [regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $line {}] { } line
      dict incr commands [string trim $line]
    }
  }
  return $commands
}

# Read the reference register of each clock's port budgets in a session
proc held_references {folder} {
  set channel [open $folder/effective.sdc]
  set references {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> clock_name pin_name]} {
      dict set references $clock_name $pin_name 1
    }
  }
  close $channel
  return [dict map {clock_name pins} $references { lsort [dict keys $pins] }]
}

proc compare_constraints {} {
  global out corner
  set source [held_constraints $out/source]
  set standalone [held_constraints $out/standalone]
  set differing 0
  foreach {these those label} [list $source $standalone "only with the source constraints" \
      $standalone $source "only with the standalone constraints"] {
    dict for {command count} $these {
      if {![dict exists $those $command] || [dict get $those $command] != $count} {
        incr differing
        if {$differing <= 5} {
          puts "check_sdc: FAIL: $corner $label: $command"
        }
      }
    }
  }
  progress "$corner: [dict size $source] commands held, $differing differ between the two sessions"
  return $differing
}

# Compare the reference registers
# The standalone file must name the register that the source constraints take at this corner.
proc compare_references {} {
  global out corner reference_lines
  set source [held_references $out/source]
  set standalone [held_references $out/standalone]
  set differing 0
  foreach clock_name [lsort -unique [concat [dict keys $source] [dict keys $standalone]]] {
    set before [expr {[dict exists $source $clock_name] ? [join [dict get $source $clock_name] ", "] : "none"}]
    set after [expr {[dict exists $standalone $clock_name] ? [join [dict get $standalone $clock_name] ", "] : "none"}]
    if {$before ne $after} {
      incr differing
      set line "$corner: $clock_name budgets count from $before with the source constraints, from $after standalone"
      puts "check_sdc: FAIL: $line"
    } else {
      set line "$corner: $clock_name budgets count from $before in both sessions"
      progress $line
    }
    lappend reference_lines $line
  }
  return $differing
}

# Time both sessions and compare them
file mkdir $out
set failures 0
set rows {}
set pin_lines {}
set reference_lines {}
set check_names {max setup min hold}
set source [run_session source]
set standalone [run_session standalone]
if {[compare_constraints]} {
  incr failures
}
if {[compare_references]} {
  incr failures
}

foreach check {max min} {
  set check_name [dict get $check_names $check]
  set groups [lsort -unique [concat [dict keys [dict get $source group $check]] \
    [dict keys [dict get $standalone group $check]]]]
  foreach group $groups {
    set before [slack_value $source group $check $group]
    set after [slack_value $standalone group $check $group]
    set change [difference $before $after]
    set verdict ok
    if {$change eq "mismatch" || ($change ne "" && abs($change) > $tolerance)} {
      set verdict FAIL
      incr failures
    }
    lappend rows [list $check_name $group [show $before] [show $after] [show $change +] $verdict]
  }

  # Compare every port and endpoint
  set pins [lsort -unique [concat [dict keys [dict get $source pin $check]] [dict keys [dict get $standalone pin $check]]]]
  set largest 0.0
  set largest_pin ""
  set differing 0
  foreach pin $pins {
    set before [slack_value $source pin $check $pin]
    set after [slack_value $standalone pin $check $pin]
    set change [difference $before $after]
    if {$change eq ""} {
      continue
    }
    if {$change ne "mismatch" && abs($change) > $largest} {
      set largest [expr {abs($change)}]
      set largest_pin " at $pin"
    }
    if {$change eq "mismatch" || abs($change) > $tolerance} {
      incr differing
      if {$differing <= 5} {
        puts "check_sdc: FAIL: $corner $check_name at $pin: [show $before] with the source constraints,\
          [show $after] standalone, change [show $change +]"
      }
    }
  }
  if {$differing} {
    incr failures
  }
  set line [format "%s %s: %d ports and endpoints compared, %d differ by more than %.1f ps, largest difference %.2f ps%s" \
    $corner $check_name [llength $pins] $differing $tolerance $largest $largest_pin]
  lappend pin_lines $line
  progress $line
}

# Print the table
set channel [open $out/summary.txt w]
set format "%-6s %-10s %10s %10s %9s  %s"
foreach target [list stdout $channel] {
  puts $target "Standalone constraints of $level, mode $mode, corner $corner: [file tail $sdc]"
  puts $target [format $format check group source standalone change verdict]
  foreach row $rows {
    puts $target [format $format {*}$row]
  }
  puts $target "Worst slack per group in ps, from the hand-off netlist, the $corner Liberty and [file tail $spef]."
}
foreach line [concat $reference_lines $pin_lines] {
  puts $channel $line
}
if {$failures} {
  set verdict "check_sdc: FAIL ($level $mode $corner, $failures comparisons failed)"
} else {
  set verdict "check_sdc: PASS ($level $mode $corner, every group and pin within $tolerance ps)"
}
puts $channel $verdict
close $channel
puts $verdict
exit [expr {$failures ? 1 : 0}]
