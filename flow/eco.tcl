# Routed timing repair

set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/parasitics.tcl
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}
set_wire_rc -clock -layer $cts_wire_layer
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Run the detailed router and keep what it printed
# The router stops on a pin without an access point with an error that holds only its code, and names the pins
# in its log, so the log is captured for the retry.
proc run_router {arguments} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set printed [utl::teeStringEnd]
  return [list $failed "$message\n$printed"]
}

# Find the pins that the router found no access point for
proc stuck_pins {text} {
  return [lsort -unique [lmap match [regexp -all -inline {No access point for \S+/[^\s.]+} $text] {lindex $match end}]]
}

# Count the router's markers
# A pin without an access point stops the check, and counts as a marker of its own.
proc count_markers {report} {
  lassign [run_router [list -check_only -output_drc $report -verbose 0]] failed text
  if {$failed} {
    set pins [stuck_pins $text]
    if {![llength $pins]} {
      error $text
    }
    puts "eco: the router's check found no access point for [llength $pins] pins"
    return [llength $pins]
  }
  set channel [open $report r]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  return $markers
}

# Time the level in each sign-off mode
# Setup is read at SS and hold at FF, each with the nominal parasitics and with the hand-off's RC corner (maximum RC
# for setup, minimum for hold), in sessions of the open timer as at sign-off. The repairs read the constraints that
# those sessions resolved, so that every port budget counts from the register that sign-off takes.
set timing_modes {func shift}
source flow/rc_corners.tcl
set rc_factors [dict create max $rc_max min $rc_min]
proc read_mode {mode} {
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  read_sdc $::env(XTE_SDC)
  unset -nocomplain ::env(SIGNOFF_MODE)
}

# Collect the stage's figures
# The extraction refuses wires with opens or shorts, so a layout with markers is not timed. The kit's rules hold a
# single process corner, so setup at SS and hold at FF see the same nominal parasitics, and the RC corners are
# those scaled by the hand-off's factors. The stage ends with the RC corners loaded for repair.
proc measure {name} {
  set figures [dict create \
    markers [count_markers $::report_dir/drc_$name.rpt] \
    antennas [check_antennas -report_file $::report_dir/antenna_$name.rpt]]
  if {[dict get $figures markers] > 0} {
    return $figures
  }
  set nominal [extract_for_timing eco_$name]
  set ::nominal_spef $nominal
  dict for {rc factors} $::rc_factors {
    scale_spef $nominal $::out_dir/eco_${name}_$rc.spef {*}$factors
  }
  set ::constraints_name eco_${name}_corner
  set timed [time_corners $::out_dir/eco_$name.def [list \
    [list SS $nominal eco_${name}_nominal] [list FF $nominal eco_${name}_nominal] \
    [list SS $::out_dir/eco_${name}_max.spef $::constraints_name] \
    [list FF $::out_dir/eco_${name}_min.spef $::constraints_name]]]
  foreach mode $::timing_modes {
    foreach {rc timed_name} [list nominal eco_${name}_nominal corner $::constraints_name] {
      dict set figures setup_${mode}_$rc [lindex [dict get $timed $timed_name $mode SS] 0]
      dict set figures hold_${mode}_$rc [lindex [dict get $timed $timed_name $mode FF] 1]
    }
  }
  read_spef -corner ss $::out_dir/eco_${name}_max.spef
  read_spef -corner ff $::out_dir/eco_${name}_min.spef
  read_mode flow
  return [dict merge $figures [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]]
}

# Name what fails in a set of figures
proc failures {figures} {
  set failed {}
  foreach kind {markers antennas slew capacitance fanout} {
    if {[dict exists $figures $kind] && [dict get $figures $kind] > 0} {
      lappend failed $kind
    }
  }
  foreach kind {setup hold} {
    foreach key [dict keys $figures ${kind}_*] {
      if {[dict get $figures $key] < 0} {
        lappend failed $kind
        break
      }
    }
  }
  return $failed
}

# List what fails for the log
proc failure_text {figures} {
  set failed [failures $figures]
  return [expr {[llength $failed] ? [join $failed {, }] : "nothing"}]
}

# Print and write the figures before and after
proc report_figures {before after report} {
  set lines [list [format "%-34s %10s %10s" check before after]]
  set rows {}
  foreach mode $::timing_modes {
    lappend rows setup_${mode}_nominal "$mode setup WNS, SS (ps)" %10.1f \
      setup_${mode}_corner "$mode setup WNS, SS max RC (ps)" %10.1f \
      hold_${mode}_nominal "$mode hold WNS, FF (ps)" %10.1f \
      hold_${mode}_corner "$mode hold WNS, FF min RC (ps)" %10.1f
  }
  foreach {key label unit} [concat $rows {
    slew "slew violations" %10d
    capacitance "capacitance violations" %10d
    fanout "fanout violations" %10d
    markers "router DRC markers" %10d
    antennas "antenna violations" %10d
  }] {
    set row [format "%-34s" $label]
    foreach figures [list $before $after] {
      if {[dict exists $figures $key]} {
        append row " " [format $unit [dict get $figures $key]]
      } else {
        append row " " [format %10s "not timed"]
      }
    }
    lappend lines $row
  }
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    puts "eco: $line"
  }
}

# Record cells and the pins of signal nets
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Find the new, resized and moved cells
proc changed_cells {block before} {
  set cells [lindex $before 0]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Find the nets whose pins changed or moved
# A removed cell leaves its nets with other pins, so comparing the pin lists finds them too.
proc changed_nets {block before} {
  set nets [lindex $before 1]
  set changed {}
  foreach name [dict keys [changed_cells $block $before]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name pins} [lindex [snapshot $block] 1] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  return [dict values $changed]
}

# Remove signal wires
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Find the routed nets near the router's markers
proc nets_near_markers {block report reach} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set margin [ord::microns_to_dbu $reach]
  set found {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline \
      {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    set x_low [expr {[ord::microns_to_dbu $x1] - $margin}]
    set y_low [expr {[ord::microns_to_dbu $y1] - $margin}]
    set x_high [expr {[ord::microns_to_dbu $x2] + $margin}]
    set y_high [expr {[ord::microns_to_dbu $y2] + $margin}]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set box [[$net getWire] getBBox]
      if {$box ne "NULL" && [$box xMin] <= $x_high && [$box xMax] >= $x_low &&
          [$box yMin] <= $y_high && [$box yMax] >= $y_low} {
        dict set found [$net getName] $net
      }
    }
  }
  return [dict values $found]
}

# Shift each cell named in the router's markers by one site, where the row has room
proc shift_marker_cells {block report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set nets {}
  foreach name [lsort -unique [lmap match [regexp -all -inline {inst:\S+} $text] {string range $match 5 end}]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    set site [[[$inst getMaster] getSite] getWidth]
    foreach step [list $site [expr {-$site}]] {
      $inst setLocation [expr {$x + $step}] $y
      if {![catch {check_placement}]} {
        break
      }
      $inst setLocation $x $y
    }
    puts "eco: [$inst getName] moved by [ord::dbu_to_microns [expr {[lindex [$inst getLocation] 0] - $x}]] um"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Route in detail until the router leaves no markers
# The router can stop on a pin without an access point, or leave opens where a net finds no track,
# also on nets that the repair never touched. Those nets lose their wires, with every net within 2 um of a
# marker, and the route runs again, up to four times in all.
proc route_clean {block report} {
  for {set round 1} {1} {incr round} {
    lassign [run_router [list -output_drc $report -verbose 1]] failed text
    if {$failed} {
      set pins [stuck_pins $text]
      if {![regexp {DRT-(1231|0073)} $text] || ![llength $pins] || $round == 4} {
        error $text
      }
      set stuck {}
      foreach name $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        lappend stuck [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      }
      puts "eco: no access to [llength $pins] pins, routing their nets again"
    } else {
      set stuck [nets_near_markers $block $report 2.0]
      if {![llength $stuck] || $round == 4} {
        return
      }
      puts "eco: routing [llength $stuck] nets near the router's markers again"

      # Move the cells whose own pins keep a marker
      # A marker that stays at a cell's pin after its nets were routed again comes from the pin's place, so from
      # the second round on the cell moves by one site and its nets are routed again too.
      if {$round > 1} {
        lappend stuck {*}[shift_marker_cells $block $report]
      }
    }
    destroy_wires $stuck
    global_route -start_incremental
    global_route -end_incremental
  }
}

# Measure the routed database
set signal_layers [expr {[info exists signal_route_layers] ? $signal_route_layers : $routing_layers}]
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set before [measure routed]
puts "eco: the routed database fails on: [failure_text $before]"
set after $before

# Clear the router's markers
if {[dict get $before markers] > 0} {
  route_clean $block $report_dir/drc.rpt
  set after [measure cleared]
  puts "eco: with the markers cleared, the database fails on: [failure_text $after]"
}

# Repair what fails and route it again
# Each kind that fails is repaired to the flow's margin. Hold across the top's clk and aclk handoff lost up to
# 15 ps between the global and the detailed routes, which the hold margin of the earlier repairs did not
# cover, so a level can set routed_hold_margin for this repair.
set failed [failures $after]
if {[dict get $after markers] > 0} {
  puts "eco: router markers remain, so the database is neither timed nor repaired"
} elseif {[llength $failed]} {
  global_route -start_incremental
  set original [snapshot $block]

  # Repair design rules, setup and hold
  if {[llength [lsearch -all -regexp $failed {^(slew|capacitance|fanout)$}]]} {
    repair_design {*}$repair_design_options
  }
  # Each mode is repaired with the RC corners loaded, setup at SS with maximum RC and hold at FF with minimum, and
  # with the constraints that the timer resolved at that corner.
  set repair_hold_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
  foreach mode $timing_modes {
    read_sdc $out_dir/${constraints_name}_${mode}_ss.sdc
    if {[worst_slack -max -corner ss] < 0} {
      puts "eco: repairing setup in the $mode mode"
      repair_timing -setup -setup_margin $setup_margin
    }
    read_sdc $out_dir/${constraints_name}_${mode}_ff.sdc
    if {[worst_slack -min -corner ff] < 0} {
      puts "eco: repairing hold in the $mode mode"
      repair_timing -hold -hold_margin $repair_hold_margin
    }
  }
  read_mode flow

  # Legalize the new and resized cells
  # Every other placed cell is locked meanwhile, so that its wires stay valid.
  set moved [changed_cells $block $original]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Remove the wires of the nets whose pins changed or moved
  set touched [changed_nets $block $original]
  destroy_wires $touched
  puts "eco: [dict size [changed_cells $block $original]] cells changed, [llength $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

  # Route the touched nets and measure again
  route_clean $block $report_dir/drc.rpt
  set after [measure repaired]
} elseif {![llength [failures $before]]} {
  puts "eco: nothing fails, so the routed database is kept as it is"
}

# Report the repair
report_figures $before $after $report_dir/eco.rpt
# The router's own reports follow, with the nominal parasitics.
if {[dict get $after markers] == 0} {
  read_spef -corner ss $nominal_spef
  read_spef -corner ff $nominal_spef
  report_mode_stages eco $report_dir
}

# Stop on anything left
set left [failures $after]
if {[llength $left]} {
  error "eco: the database still fails on: [join $left {, }]"
}

# Save checkpoint
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
