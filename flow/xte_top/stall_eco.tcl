# Metal-only ECO of the routed top

set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $out_dir/reports
file mkdir $report_dir

# Record every cell's master and place
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set base_cells [cell_state $block]
puts "stall_eco: [dict size $base_cells] cells in the routed base"

# Find one register by its name in the RTL
# Synthesis appends the register's kind after a dollar sign, and the database escapes bus brackets.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "stall_eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

# Return the net on a pin
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "stall_eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# Centre of a cell, in dbu
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# List the nets of a signal's repeater tree with their polarity
# The walk starts at a net of polarity 1 and passes buffers and inverters.
proc repeater_nets {net} {
  set found [list [list $net 1]]
  set queue [list [list $net 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current polarity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set next [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]
      lappend found [list [$output getNet] $next]
      lappend queue [list [$output getNet] $next]
    }
  }
  return $found
}

# Choose the net of a signal to tap near a cell
# A net of the wanted polarity qualifies when its driver is a buffer, inverter or flop of drive 2 or more, or has
# at most four loads, so that one more pin and some tens of microns of wire leave it within the slew limit at
# SS. The nearest qualifying driver is taken.
proc tap {net polarity near} {
  set best ""
  set best_distance ""
  foreach entry [repeater_nets $net] {
    lassign $entry candidate candidate_polarity
    if {$candidate_polarity != $polarity} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      continue
    }
    set strong [regexp {x([2-9]|1[0-9])} [[$driver getMaster] getName]]
    if {!$strong && $loads > 4} {
      continue
    }
    set span [distance [centre $driver] [centre $near]]
    if {$best eq "" || $span < $best_distance} {
      set best $candidate
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "stall_eco: no net of [$net getName] with polarity $polarity can take a load"
  }
  puts [format "stall_eco: tap %s (polarity %d) for %s, driver %.1f um away" [$best getName] $polarity \
    [$near getName] [ord::dbu_to_microns $best_distance]]
  return $best
}

# Walk back from a net through buffers and inverters to the root of its repeater tree
# It returns the root and the net's polarity against it.
proc repeater_root {net} {
  set polarity 1
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      return [list $net $polarity]
    }
    if {$kind eq "INV"} {
      set polarity [expr {1 - $polarity}]
    }
    set net [pin_net $driver A]
  }
  error "stall_eco: no root found for [$net getName]"
}

# Return the output net of the one gate of a kind that a net enters
proc gate_output {net pattern} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 1} {
    error "stall_eco: [$net getName] enters [llength $gates] gates of the kind $pattern"
  }
  return [pin_net [lindex $gates 0] Y]
}

# Return the net on the other input of a pin's AND pair in an OAI or AOI gate
proc pair_partner {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [regexp {^([A-C])([1-3])$} $pin -> group index]} {
      set inst [$iterm getInst]
      set partners {}
      foreach other [$inst getITerms] {
        set other_pin [[$other getMTerm] getName]
        if {[string index $other_pin 0] eq $group && $other_pin ne $pin && [$other isInputSignal]} {
          lappend partners [$other getNet]
        }
      }
      if {[llength $partners] == 1} {
        puts "stall_eco: [$net getName] pairs with [[lindex $partners 0] getName] at [$inst getName]/$pin"
        return [lindex $partners 0]
      }
    }
  }
  error "stall_eco: [$net getName] enters no gate with one partner pin"
}

# Return the tie-high net of a spare's cluster
proc tie_high {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  set net [$::block findNet ${cluster}_high]
  if {$net eq "NULL"} {
    error "stall_eco: no tie-high net for [$inst getName]"
  }
  return $net
}

# Find the clock port behind a flop
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

# Take the nearest free spare of a role
# A spare is free while every input is on its cluster's tie nets and, for a gate, its output is open.
set used_spares {}
proc spare {role near {clock ""}} {
  set best ""
  set best_distance ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_${role}_\\d+\$" $name] || [dict exists $::used_spares $name]} {
      continue
    }
    if {$clock ne "" && [clock_root $inst] ne $clock} {
      continue
    }
    set span [distance [centre $inst] [centre $near]]
    if {$best eq "" || $span < $best_distance} {
      set best $inst
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "stall_eco: no free spare $role near [$near getName]"
  }
  dict set ::used_spares [$best getName] [$near getName]
  lassign [centre $best] x y
  puts [format "stall_eco: spare %s at (%.2f, %.2f) for %s, %.1f um away" [$best getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$near getName] [ord::dbu_to_microns $best_distance]]
  return $best
}

# Join a pin to a net, or make a new net on an output
set touched_nets {}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# Spares and their tie nets are dont_touch, which the database also holds against new connections, so each
# cell or net loses the mark while it is edited and gets it back before routing.
set kept_marks {}
proc free_mark {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::kept_marks $object
  }
}

proc join_pin {inst pin net} {
  free_mark $inst
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    free_mark [$iterm getNet]
    touch [$iterm getNet]
    $iterm disconnect
  }
  free_mark $net
  $iterm connect $net
  touch $net
}

proc new_net {inst pin name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "stall_eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  join_pin $inst $pin $net
  return $net
}

# Keep the global routes of the base
set signal_layers [expr {[info exists signal_route_layers] ? $signal_route_layers : $routing_layers}]
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -start_incremental

# Join the spares
source $::env(XTE_SPARES)

# Check that no cell changed
# The change is metal-only, so every cell of the base keeps its master, place and orientation, and none is added.
set after_cells [cell_state $block]
if {$after_cells ne $base_cells} {
  error "stall_eco: the cells differ from the base"
}
foreach object $kept_marks {
  $object setDoNotTouch 1
}

# Route the changed nets globally
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
puts "stall_eco: [dict size $touched_nets] nets lost their wires: [lsort [dict keys $touched_nets]]"

# Read the crossing's hold on the global routes
# The new aclk sampling flop takes the clk flag with no hold buffer, so its hold at FF is read here, before
# detailed routing, with the wires scaled to minimum RC.
source flow/rc_corners.tcl
estimate_parasitics -global_routing -spef_file $out_dir/global.spef
set fast_spef [lindex [lsort [glob $out_dir/global*ff*.spef $out_dir/global.spef]] 0]
scale_spef $fast_spef $out_dir/global_min.spef {*}$rc_min
read_spef -corner ff $out_dir/global_min.spef
set crossing [find_timing_paths -path_delay min -to [get_pins $crossing_pin] -corner ff]
if {![llength $crossing]} {
  error "stall_eco: no hold path ends at $crossing_pin"
}
set crossing_slack [get_property [lindex $crossing 0] slack]
report_checks -path_delay min -to [get_pins $crossing_pin] -corner ff -format full_clock_expanded \
  -fields {capacitance slew input_pins} -digits 1 > $report_dir/crossing_hold_global.rpt
puts [format "stall_eco: crossing hold at FF, minimum RC, global routes: %.1f ps into %s" $crossing_slack $crossing_pin]
if {$crossing_slack < $crossing_margin} {
  error "stall_eco: the crossing into $crossing_pin has $crossing_slack ps of hold on the global routes, under $crossing_margin"
}

# Route in detail
# A pin without an access point stops the router. Its net loses its wires and the route runs again, up to
# four times. Cells never move here.
proc route_pass {report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set printed [utl::teeStringEnd]
  return [list $failed "$message\n$printed"]
}
for {set round 1} {1} {incr round} {
  lassign [route_pass $report_dir/drc.rpt] failed text
  if {!$failed} {
    break
  }
  set pins [lsort -unique [lmap match [regexp -all -inline {No access point for \S+/[^\s.]+} $text] {lindex $match end}]]
  if {![llength $pins] || $round == 4} {
    error $text
  }
  foreach name $pins {
    set slash [string last / $name]
    set net [[[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "stall_eco: no access to [llength $pins] pins, routing their nets again"
  global_route -start_incremental
  global_route -end_incremental
}
set channel [open $report_dir/drc.rpt r]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "stall_eco: $markers markers after detailed routing"
if {$markers > 0} {
  error "stall_eco: the router left $markers markers"
}
if {[cell_state $block] ne $base_cells} {
  error "stall_eco: routing changed the cells"
}

# Save checkpoint
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc
set channel [open $out_dir/spares_used.txt w]
foreach name [lsort [dict keys $used_spares]] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts $channel [format "%s %s %.2f %.2f %s" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [dict get $used_spares $name]]
}
close $channel

# Time the extracted layout at both corners and in every mode
source flow/parasitics.tcl
extract_for_timing final $out_dir/final.def
foreach timing_corner [string tolower $corners] {
  read_spef -corner $timing_corner $out_dir/final.spef
}
report_mode_stages final $out_dir/reports
scale_spef $out_dir/final.spef $out_dir/final_max.spef {*}$rc_max
scale_spef $out_dir/final.spef $out_dir/final_min.spef {*}$rc_min
set timed [time_corners $out_dir/final.def [list [list SS $out_dir/final.spef final] [list FF $out_dir/final.spef final] \
  [list SS $out_dir/final_max.spef rcmax] [list FF $out_dir/final_min.spef rcmin]]]
set channel [open $out_dir/timing.txt w]
foreach mode {func shift} {
  lassign [dict get $timed final $mode SS] setup
  lassign [dict get $timed final $mode FF] - hold
  set line [format "final timing: %-5s setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
  puts $line
  puts $channel $line
}
foreach mode {func shift} {
  lassign [dict get $timed rcmax $mode SS] setup
  lassign [dict get $timed rcmin $mode FF] - hold
  set line [format "rc corners: %-5s setup %.1f ps at SS with maximum RC, hold %.1f ps at FF with minimum RC" $mode $setup $hold]
  puts $line
  puts $channel $line
}
close $channel
