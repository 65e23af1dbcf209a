# Functional ECO patch of the routed top

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Remove the fill
# The final stage fills the rows again, and the ECO stage after this one needs the free sites for its repair.
remove_fillers
puts "eco_patch: [llength [$block getInsts]] cells without fill"

# Plan the patch
# The plan compares the base and patched synthesis and copies the changed cones onto this netlist.
write_verilog $out_dir/base.v
set liberty_files {}
foreach vt $synth_vt {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend liberty_files --liberty \
      [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] end]
  }
}
set cone_arguments [list --base $::env(XTE_BASE_NETLIST) --patched $::env(XTE_PATCHED_NETLIST) \
  --proof $::env(XTE_PROOF) {*}$liberty_files {*}[concat {*}[lmap lef $macro_lefs {list --lef $lef}]]]
exec python3 scripts/eco_cones.py plan {*}$cone_arguments --layout $out_dir/base.v \
  --edits $out_dir/edits.tcl --report $out_dir/cones.rpt >@ stdout 2>@ stderr

# Record the pins of every signal net
proc net_pins {block} {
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
  return $nets
}

# Find a cell or net of the plan
proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "eco_patch: the plan names $kind $name, which the database lacks"
  }
  return $object
}

# Start the incremental routes
set signal_layers [expr {[info exists signal_route_layers] ? $signal_route_layers : $routing_layers}]
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -start_incremental
set pins_before [net_pins $block]

# Apply the edits
set added {}
set removed {}
set clocks {}
set channel [open $out_dir/edits.tcl r]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  set arguments [lassign $line kind]
  switch $kind {
    net {
      if {[$block findNet [lindex $arguments 0]] ne "NULL"} {
        error "eco_patch: net [lindex $arguments 0] exists already"
      }
      odb::dbNet_create $block [lindex $arguments 0]
    }
    inst {
      lassign $arguments name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco_patch: cannot add $name ($master_name)"
      }
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    connect {
      lassign $arguments name pin net_name
      set iterm [[find Inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_patch: $name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find Net $net_name]
    }
    connect_port {
      lassign $arguments name net_name
      set bterm [find BTerm $name]
      $bterm disconnect
      $bterm connect [find Net $net_name]
    }
    remove {
      set inst [find Inst [lindex $arguments 0]]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    clock {
      dict set clocks [lindex $arguments 0] [lrange $arguments 1 end]
    }
    default {
      error "eco_patch: unread edit $line"
    }
  }
}
close $channel

# Delete nets left without pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}
global_connect

# Seed each new cell at the mean of the cells it connects to
# Cells of a copied cone that touch only other new cells take the mean of those, so the seeds are
# refined over a few rounds.
set seeds {}
foreach name $added {
  dict set seeds $name {}
}
for {set round 0} {$round < 6} {incr round} {
  foreach name $added {
    set xs {}
    set ys {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [[$other getInst] getName]
        if {$neighbor eq $name} {
          continue
        }
        if {[dict exists $seeds $neighbor]} {
          if {[llength [dict get $seeds $neighbor]]} {
            lassign [dict get $seeds $neighbor] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set seeds $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
dict for {name seed} $seeds {
  if {![llength $seed]} {
    error "eco_patch: $name connects to no placed cell"
  }
  set inst [$block findInst $name]
  $inst setLocation {*}$seed
  $inst setPlacementStatus PLACED
}

# Legalize the new cells
# Every base cell is locked meanwhile, so only the new ones move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $seeds [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0.0
dict for {name seed} $seeds {
  lassign [[$block findInst $name] getLocation] x y
  set displacement [expr {max($displacement, abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1]))}]
}
puts [format "eco_patch: %d cells placed, at most %.2f um from their seeds" [dict size $seeds] \
  [ord::dbu_to_microns $displacement]]

# Clock each new register from the leaf net of the nearest register of its clock
# That register's leaf buffer then drives one more sink, and its wire is routed again.
dict for {name candidates} $clocks {
  lassign [[$block findInst $name] getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign [[find Inst $candidate] getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set clock_net [[[find Inst $best] findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $clock_net
  puts [format "eco_patch: %s clocked from %s, the net of %s at %.2f um" $name [$clock_net getName] $best \
    [ord::dbu_to_microns $best_distance]]
}

# Remove the wires of the nets whose pins changed or moved
set touched {}
dict for {net_name pins} [net_pins $block] {
  if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $pins} {
    dict set touched $net_name 1
  }
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_patch: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Route in detail, again where a pin had no access point
# The router names such pins only in its log, so the log is captured.
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]
  set printed [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set stuck [lsort -unique [lmap match [regexp -all -inline {No access point for \S+/[^\s.]+} $printed] {
    lindex $match end
  }]]
  if {![llength $stuck] || $round == 4} {
    error "eco_patch: detailed routing failed: $message"
  }
  puts "eco_patch: no access to [llength $stuck] pins, routing their nets again"
  foreach name $stuck {
    set slash [string last / $name]
    set net [[[find Inst [string range $name 0 [expr {$slash - 1}]]] \
      findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
}
set channel [open $out_dir/drc.rpt r]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco_patch: $markers router markers after the patch"

# Check the patched netlist against the patched synthesis
write_verilog $out_dir/patch.v
exec python3 scripts/eco_cones.py verify {*}$cone_arguments --base-layout $out_dir/base.v --layout $out_dir/patch.v \
  >@ stdout 2>@ stderr

# Record the edits
set channel [open $out_dir/patch.rpt w]
puts $channel "cells added [llength $added]"
puts $channel "cells removed [llength $removed]"
puts $channel "nets routed again [dict size $touched]"
puts $channel "router markers $markers"
foreach name $added {
  puts $channel "added $name"
}
foreach name $removed {
  puts $channel "removed $name"
}
foreach net_name [lsort [dict keys $touched]] {
  puts $channel "rerouted $net_name"
}
close $channel

# Save checkpoint
write_db $out_dir/patch.odb
write_def $out_dir/patch.def
