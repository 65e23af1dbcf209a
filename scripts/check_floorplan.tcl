#!/usr/bin/env tclsh
# Floorplan, scan and spare cell check

set script [file normalize [info script]]
source [file join [file dirname $script] check_lib.tcl]
check::relaunch $script

check::parse_args check_floorplan {
  level "" def "" floorplan_def "" verilog "" top "" lef {} settings "" limits ""
  only "" utilization "" utilization_tolerance "" pin_edge "" pin_sides ""
  halo "" scan_chains "" scan_max_length "" aclk_chain "" aclk_port aclk
  scan_port_in scan_in scan_port_out scan_out scan_enable scan_en
  orientation_exclude "scan_*" tile_master xte_tile channel_max ""
  spare_cluster "" spare_tie_high "" spare_tie_low "" spare_min_clusters "" spare_max_neighbour ""
  spare_reach "" spare_regions "" spare_region_reach "" spares_used ""
}
check::read_settings [check::option settings]
set level [check::option level]
if {$level ni {tile top}} {
  check::abort "give -level tile or -level top"
}

# Choose the checks of the level
if {$level eq "tile"} {
  set checks {utilization pins scan layers spares}
} else {
  set checks {keepouts pins orientation scan layers channels spares}
}
if {[check::option only] ne ""} {
  set checks [check::option only]
}

# Run the utilization on the floorplan layout
#
# The placed layout holds buffers and spare cells that placement added, so
# utilization is measured on the floorplan's own layout in a second openroad
# run.
if {"utilization" in $checks && [check::option floorplan_def] ne ""} {
  set path [check::option floorplan_def]
  set arguments [list -level $level -def $path -only utilization \
    -utilization [check::expect utilization {floorplan_utilization CORE_UTILIZATION}] \
    -utilization_tolerance [check::option utilization_tolerance]]
  foreach lef [check::option lef] {
    lappend arguments -lef $lef
  }
  set ::env(XTE_CHECK_ARGV) $arguments
  set status [catch {exec openroad -no_init -exit $script 2>@1} output]
  set reported 0
  foreach line [split $output \n] {
    if {[regexp {^(ok|FAIL|note):} $line]} {
      puts $line
      incr reported
    }
  }
  if {$status != 0} {
    incr check::failures
    if {$reported == 0} {
      puts "FAIL: utilization run stopped: [lindex [split [string trim $output] \n] end]"
    }
  }
  set checks [lsearch -all -inline -not $checks utilization]
} elseif {"utilization" in $checks && [check::option only] eq ""} {
  check::fail "utilization: no floorplan layout given (-floorplan_def)"
  set checks [lsearch -all -inline -not $checks utilization]
}

set block [check::read_design]
set die [$block getDieArea]
puts "checking [$block getName] as the $level level: $checks"

# Die edges
#
# Every edge of the outline gets a name. An L outline has two inner edges at
# its notch (notch_vertical, notch_horizontal) besides the outer ones.
proc die_edges {block} {
  set die [$block getDieArea]
  set points {}
  set vertices [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[llength $points] < 4} {
    set points [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
      [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
  }
  set edges {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $y1 == $y2} {
      continue
    }
    if {$x1 == $x2} {
      if {$x1 == [$die xMin]} {
        set name left
      } elseif {$x1 == [$die xMax]} {
        set name right
      } else {
        set name notch_vertical
      }
    } else {
      if {$y1 == [$die yMin]} {
        set name bottom
      } elseif {$y1 == [$die yMax]} {
        set name top
      } else {
        set name notch_horizontal
      }
    }
    lappend edges [list $name [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
  return $edges
}

# Edge that a port's shape touches
# A pin counts within 0.1 um of its edge, because pins on the notch's inner edges are drawn
# 0.08 um inside the outline to keep the end-of-line rules against the notch.
proc port_edge {edges bterm} {
  set reach [expr {[[$bterm getBlock] getDbUnitsPerMicron] / 10}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach edge $edges {
        lassign $edge name x1 y1 x2 y2
        if {$x1 == $x2} {
          set touches [expr {(abs([$box xMin] - $x1) <= $reach || abs([$box xMax] - $x1) <= $reach) \
            && [$box yMax] > $y1 && [$box yMin] < $y2}]
        } else {
          set touches [expr {(abs([$box yMin] - $y1) <= $reach || abs([$box yMax] - $y1) <= $reach) \
            && [$box xMax] > $x1 && [$box xMin] < $x2}]
        }
        if {$touches} {
          return [list $name [$box getTechLayer]]
        }
      }
    }
  }
  return [list none ""]
}

proc is_signal {object} {
  return [expr {[$object getSigType] ni {POWER GROUND}}]
}

# Utilization at the floorplan
#
# The outline is frozen, so the figure is only reported against the target
# and fails where the netlist would need a larger outline. The frozen core
# was rounded up to whole sites and rows, which moves the figure by at most
# one site in width and one row in height. That is the default tolerance,
# about 0.25 points at the tile's size of some 80 um a side. Spare cells are
# left out of the cell area, should a layout with spares be given.
proc check_utilization {block} {
  set expected [check::expect utilization {floorplan_utilization CORE_UTILIZATION}]
  if {$expected <= 1.0} {
    set expected [format %.4g [expr {100.0 * $expected}]]
  }
  set tolerance [check::option utilization_tolerance]
  set cell_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![check::is_standard_cell $master] || [check::is_physical_only $master]} {
      continue
    }
    if {[check::is_spare $inst]} {
      incr spares
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy]}]
  }
  if {$core_area == 0} {
    check::fail "utilization: the layout has no rows"
    return
  }
  set measured [expr {100.0 * $cell_area / $core_area}]
  if {$tolerance eq ""} {
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set tolerance [format %.2f [expr {$measured * (double([$site getWidth]) / [$core dx] \
      + double([$site getHeight]) / [$core dy])}]]
  }
  set message [format "utilization %.2f%% (cell area %.1f um2 over core %.1f um2), target %s%% + %s" \
    $measured [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}] $expected $tolerance]
  if {$spares > 0} {
    append message ", $spares spare cells left out"
  }
  if {$measured - $expected > $tolerance} {
    check::fail "$message: the netlist needs a larger outline"
  } else {
    check::pass $message
  }
}

# Pin sides and pin layers
#
# A pin on a vertical edge must be on a horizontal layer and the other way
# round, or the router cannot reach it along its track.
proc check_pins {block level} {
  set edges [die_edges $block]
  if {$level eq "tile"} {
    if {[check::option pin_edge] eq "" && [dict exists $check::settings pin_plan]} {
      set rules [list * [lindex [dict get $check::settings pin_plan] 0 0]]
    } else {
      set rules [list * [check::expect pin_edge PIN_EDGE]]
    }
  } else {
    set rules [check::expect pin_sides PIN_SIDES]
  }
  set checked 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {![is_signal $bterm]} {
      continue
    }
    set name [$bterm getName]
    lassign [port_edge $edges $bterm] edge layer
    set expected ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      continue
    }
    incr checked
    if {$edge ne $expected} {
      incr wrong
      check::fail "pin $name is on edge '$edge', expected '$expected'"
      continue
    }
    set vertical [expr {$edge in {left right notch_vertical}}]
    set direction [$layer getDirection]
    if {($vertical && $direction ne "HORIZONTAL") || (!$vertical && $direction ne "VERTICAL")} {
      incr wrong
      check::fail "pin $name is on [$layer getName] ($direction) at the $edge edge"
    }
  }
  if {$checked == 0} {
    check::fail "pins: no signal pin matched the expected sides"
  } elseif {$wrong == 0} {
    check::pass "pins: $checked signal pins on their expected edges"
  }
}

# Keep-outs around macros
proc check_keepouts {block} {
  lassign [check::expect halo MACRO_PLACE_HALO] halo_x halo_y
  if {$halo_y eq ""} {
    set halo_y $halo_x
  }
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {[check::is_standard_cell [$inst getMaster]]} {
      lappend cells $inst
    }
  }
  if {[llength $macros] == 0} {
    check::fail "keep-outs: no macros found"
    return
  }
  set wrong 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $dx}]
    set y1 [expr {[$box yMin] - $dy}]
    set x2 [expr {[$box xMax] + $dx}]
    set y2 [expr {[$box yMax] + $dy}]
    set inside 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
        if {$inside < 3} {
          check::fail "cell [$cell getName] lies within $halo_x x $halo_y um of macro [$macro getName]"
        }
        incr inside
      }
    }
    if {$inside > 0} {
      incr wrong
      check::fail "$inside cells in the keep-out of [$macro getName]"
    }
  }
  if {$wrong == 0} {
    check::pass "keep-outs: no cell within $halo_x x $halo_y um of [llength $macros] macros"
  }
}

# Macro pin edges face their logic
#
# The pin edge of each macro is the side that most of its signal pins sit on.
# Its outward normal must point towards the centre of the cells that those
# pins connect to (the hub for a tile, the capture or kernel logic for an
# SRAM).
proc check_orientation {block} {
  set exclude [check::option orientation_exclude]
  set macros 0
  set wrong 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set sides [dict create left 0 right 0 bottom 0 top 0]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![is_signal $mterm] || [string match $exclude [$mterm getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set distances [dict create \
        left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}] \
        bottom [expr {[$pin yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict incr sides $nearest
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} {
          continue
        }
        set cell_box [$cell getBBox]
        set sum_x [expr {$sum_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
        incr loads
      }
    }
    set name [$inst getName]
    if {$loads == 0} {
      incr wrong
      check::fail "macro $name has no connected cells to face"
      continue
    }
    set pin_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    set vector_x [expr {$sum_x / $loads - ([$box xMin] + [$box xMax]) / 2.0}]
    set vector_y [expr {$sum_y / $loads - ([$box yMin] + [$box yMax]) / 2.0}]
    set facing [dict get {left {-1 0} right {1 0} bottom {0 -1} top {0 1}} $pin_side]
    set dot [expr {[lindex $facing 0] * $vector_x + [lindex $facing 1] * $vector_y}]
    if {$dot <= 0} {
      incr wrong
      check::fail [format "macro %s (%s) has its pins on the %s side, away from its logic (offset %s, %s um)" \
        $name [$inst getOrient] $pin_side [check::microns $vector_x] [check::microns $vector_y]]
    }
  }
  if {$macros == 0} {
    check::fail "orientation: no macros found"
  } elseif {$wrong == 0} {
    check::pass "orientation: $macros macros have their pin edge towards their logic"
  }
}

# Walk a net through buffers and inverters to the next scan element
#
# An element is a scan flop (entered at SI), a partition entered at one of
# its scan inputs, or a scan output port of this level.
proc scan_successors {net visited} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[check::is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst $pin]
    } elseif {[$master isBlock] && [string match "[check::option scan_port_in]*" $pin]} {
      lappend found [list block $inst $pin]
    } elseif {[check::is_buffer $master]} {
      if {[dict exists $visited $inst]} {
        continue
      }
      dict set visited $inst 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet] $visited]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "[check::option scan_port_out]*" [$bterm getName]]} {
      lappend found [list port $bterm [$bterm getName]]
    }
  }
  return $found
}

# Port at the root of a pin's net, through buffers and clock gates
proc root_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set clocks {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT"} {
        lappend inputs $pin
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
          lappend clocks $pin
        }
      }
    }
    if {[llength $clocks] == 1} {
      set iterm [lindex $clocks 0]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# Scan chains
proc check_scan {block} {
  set chains [check::expect scan_chains {scan_chains SCAN_CHAINS}]
  set max_length [check::expect scan_max_length SCAN_MAX_LENGTH]
  set aclk_chain [check::option aclk_chain]
  if {$aclk_chain eq "" && [dict exists $check::settings SCAN_ACLK_CHAIN]} {
    set aclk_chain [dict get $check::settings SCAN_ACLK_CHAIN]
  }
  set aclk_port [check::option aclk_port]
  set enable_port [check::option scan_enable]
  set before $check::failures

  # Collect scan flops and their clock roots
  set flops [dict create]
  set plain 0
  set spares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[check::is_scan_flop $master]} {
      dict set flops $inst ""
      if {[check::is_spare $inst]} {
        lappend spares $inst
      }
      set enable [root_port [$inst findITerm SE]]
      if {$enable ne $enable_port} {
        check::fail "scan flop [$inst getName] has SE from '$enable', not $enable_port"
      }
    } elseif {[check::is_register $master]} {
      incr plain
    }
  }
  puts "scan flops [dict size $flops] ([llength $spares] spare), registers without scan $plain"
  if {[dict size $flops] == 0} {
    check::fail "scan: no scan flops found"
    return
  }

  # Trace every chain from its input port
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match "[check::option scan_port_in]*" [$bterm getName]]} {
      lappend inputs [list [bus_index [$bterm getName]] $bterm]
    }
  }
  if {[llength $inputs] != $chains} {
    check::fail "scan: [llength $inputs] scan input ports, expected $chains chains"
  }
  set longest 0
  foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set length 0
    set segments 0
    set broken ""
    set steps 0
    while {$broken eq ""} {
      if {$net eq "NULL"} {
        set broken "ends on an unconnected pin"
        break
      }
      set next [scan_successors $net [dict create]]
      if {[llength $next] != 1} {
        set broken "forks or stops at net [$net getName] ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind object pin
      if {$kind eq "port"} {
        if {[bus_index $pin] != $index} {
          set broken "ends at $pin"
        }
        break
      }
      if {[incr steps] > 1000000} {
        set broken "loops"
        break
      }
      if {$kind eq "flop"} {
        set owner [dict get $flops $object]
        if {$owner ne ""} {
          set broken "meets [$object getName] a second time (first on chain $owner)"
          break
        }
        dict set flops $object $index
        incr length
        if {$aclk_chain ne "" && $index != $aclk_chain} {
          if {[root_port [$object findITerm CLK]] eq $aclk_port} {
            check::fail "$aclk_port flop [$object getName] is on chain $index, not on chain $aclk_chain"
          }
        }
        set net [[$object findITerm QN] getNet]
      } else {
        incr segments
        set output [string map [list [check::option scan_port_in] [check::option scan_port_out]] $pin]
        set net [[$object findITerm $output] getNet]
      }
    }
    if {$broken ne ""} {
      check::fail "scan chain $index $broken after $length flops"
      continue
    }
    if {$length == 0 && $segments == 0} {
      check::fail "scan chain $index holds no flops"
    }
    if {$length > $max_length} {
      check::fail "scan chain $index holds $length flops, more than $max_length"
    }
    set longest [expr {max($longest, $length)}]
    puts "scan chain $index: $length flops, $segments partition segments"
  }

  set loose 0
  dict for {inst owner} $flops {
    if {$owner eq ""} {
      if {$loose < 10} {
        check::fail "scan flop [$inst getName] is on no chain"
      }
      incr loose
    }
  }
  if {$loose > 0} {
    check::fail "$loose scan flops are on no chain"
  }
  set chained_spares 0
  foreach inst $spares {
    if {[dict get $flops $inst] ne ""} {
      incr chained_spares
    }
  }
  if {$check::failures == $before} {
    check::pass "scan: longest chain $longest flops (planned maximum $max_length),\
      $chained_spares of [llength $spares] spare flops on chains"
  }
}

# Routing layers
#
# Signal wires are read from the layout's NETS section as text, because odb
# offers no wire decoder in Tcl. Power wires come from the special wires.
proc check_layers {block} {
  set limits [check::option limits]
  set signal_layer [check::limits_value $limits routing top_layer]
  set supply_layer [check::limits_value $limits routing top_supply_layer]
  set tech [ord::get_db_tech]
  set signal_level [[$tech findLayer $signal_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  set wrong 0

  # Compare the flow's own layer setting
  foreach setting {MAX_ROUTING_LAYER routing_layers} {
    if {[dict exists $check::settings $setting]} {
      set value [lindex [dict get $check::settings $setting] end]
      set layer [$tech findLayer $value]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > $signal_level} {
        incr wrong
        check::fail "setting $setting = $value is above $signal_layer"
      }
    }
  }

  # Check signal pins
  foreach bterm [$block getBTerms] {
    if {![is_signal $bterm]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_level} {
          incr wrong
          check::fail "pin [$bterm getName] is on [$layer getName], above $signal_layer"
        }
      }
    }
  }

  # Check power wires
  foreach net [$block getNets] {
    if {[is_signal $net]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
          incr wrong
          check::fail "supply net [$net getName] uses [$layer getName], above $supply_layer"
          break
        }
      }
    }
  }

  # Check signal wires and vias
  set channel [open [check::option def]]
  set section ""
  set net ""
  set routed 0
  set reported [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(NETS|SPECIALNETS)\s+[0-9]+} $line -> section]} {
      continue
    }
    if {[regexp {^\s*END\s+(NETS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set layers {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word in {ROUTED FIXED COVER NEW}} {
        lappend layers [lindex $words [expr {$i + 1}]]
      } elseif {[set via [$tech findVia $word]] ne "NULL"} {
        lappend layers [[$via getTopLayer] getName]
      } elseif {[set via [$block findVia $word]] ne "NULL"} {
        lappend layers [[$via getTopLayer] getName]
      }
    }
    foreach name $layers {
      incr routed
      set layer [$tech findLayer $name]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_level && ![dict exists $reported $net]} {
        dict set reported $net 1
        incr wrong
        check::fail "signal net $net is routed on $name, above $signal_layer"
      }
    }
  }
  close $channel
  if {$routed == 0} {
    puts "note: the layout has no signal routes, so only pins and supplies were checked"
  }
  if {$wrong == 0} {
    check::pass "layers: signals up to $signal_layer, supplies up to $supply_layer"
  }
}

# Channels between tiles
#
# Two tiles that face each other across a gap narrower than a tile have only
# a routing channel between them, and that channel is held to the limit.
# A wider gap holds another region of the floorplan and is not a channel.
proc check_channels {block} {
  set limit [ord::microns_to_dbu [check::expect channel_max TILE_CHANNEL_MAX]]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [check::option tile_master]} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] < 2} {
    check::fail "channels: [llength $tiles] instances of [check::option tile_master] found"
    return
  }
  set wrong 0
  set widest 0
  foreach first $tiles {
    set a [$first getBBox]
    set nearest ""
    foreach second $tiles {
      if {$first eq $second} {
        continue
      }
      set b [$second getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {$gap_x < 0 && $gap_y < 0} {
        incr wrong
        check::fail "tiles [$first getName] and [$second getName] overlap"
        continue
      }
      if {$gap_x >= 0 && $gap_y < 0} {
        set gap $gap_x
        set size [expr {min([$a getDX], [$b getDX])}]
      } elseif {$gap_y >= 0 && $gap_x < 0} {
        set gap $gap_y
        set size [expr {min([$a getDY], [$b getDY])}]
      } else {
        continue
      }
      if {$gap >= $size} {
        continue
      }
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
      if {$gap > $limit && [$first getName] < [$second getName]} {
        incr wrong
        check::fail "channel between [$first getName] and [$second getName] is [check::microns $gap] um"
      }
      set widest [expr {max($widest, $gap)}]
    }
    if {$nearest eq ""} {
      incr wrong
      check::fail "tile [$first getName] has no neighbouring tile across a channel"
    }
  }
  if {$wrong == 0} {
    check::pass "channels: widest [check::microns $widest] um between [llength $tiles] tiles (limit [check::microns $limit] um)"
  }
}

# Spare cell clusters
#
# A spare cell is named spare_NN_<role>_<k>, spare_NN_tie_high or spare_NN_tie_low, with NN its
# cluster. The inputs of inverters and NOR2 gates are tied high and every other gate input low.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Distance to the nearest point of a list
proc nearest {point points} {
  set best ""
  foreach other $points {
    set distance [manhattan $point $other]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc check_spares {block level} {
  set before $check::failures
  set enable_port [check::option scan_enable]
  set min_clusters [check::expect spare_min_clusters spare_min_clusters]
  set max_neighbour [ord::microns_to_dbu [check::expect spare_max_neighbour spare_max_neighbour]]
  set reach [ord::microns_to_dbu [check::expect spare_reach spare_reach]]

  # Expected cells of a cluster
  set expected [dict create]
  foreach entry [check::expect spare_cluster spare_cluster] {
    lassign $entry role master count
    dict set expected $role [list $master $count]
  }
  dict set expected tie_high [list [check::expect spare_tie_high spare_tie_high] 1]
  dict set expected tie_low [list [check::expect spare_tie_low spare_tie_low] 1]
  set high_roles {inv nor2}

  # Sort the spare cells into clusters
  set clusters [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    if {![check::is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^spare_([0-9]{2})_(tie_high|tie_low)$} $name -> number role]} {
      set index 0
    } elseif {![regexp {^spare_([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> number role index]} {
      lappend strays $name
      continue
    }
    if {![dict exists $expected $role] || $index >= [lindex [dict get $expected $role] 1]} {
      lappend strays $name
      continue
    }
    dict lappend clusters $number [list $inst $role]
  }
  foreach name [lrange $strays 0 9] {
    check::fail "spare cell $name belongs to no cluster position of spare_cluster"
  }
  if {[llength $strays] > 10} {
    check::fail "[llength $strays] spare cells belong to no cluster position"
  }
  if {[dict size $clusters] == 0} {
    check::fail "spares: no spare cells found"
    return
  }

  # Check each cluster's contents
  set complete {}
  set centres [dict create]
  set cells 0
  dict for {number members} $clusters {
    set found [dict create]
    set wrong 0
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member inst role
      set master [[$inst getMaster] getName]
      if {$master ne [lindex [dict get $expected $role] 0]} {
        check::fail "spare cell [$inst getName] is $master, not [lindex [dict get $expected $role] 0]"
        incr wrong
      }
      dict incr found $role
      lassign [cell_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set missing {}
    dict for {role entry} $expected {
      set count [expr {[dict exists $found $role] ? [dict get $found $role] : 0}]
      if {$count != [lindex $entry 1]} {
        lappend missing "$role $count of [lindex $entry 1]"
      }
    }
    if {[llength $missing]} {
      check::fail "spare cluster $number is incomplete: [join $missing {, }]"
      incr wrong
    }
    incr cells [llength $members]
    dict set centres $number [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    if {$wrong == 0} {
      lappend complete $number
    }
  }
  if {[llength $complete] < $min_clusters} {
    check::fail "[llength $complete] complete spare clusters, fewer than $min_clusters"
  }

  # Check the nearest neighbour of each cluster
  set worst_neighbour 0
  dict for {number centre} $centres {
    set others [dict values [dict remove $centres $number]]
    if {[llength $others] == 0} {
      check::fail "spare cluster $number has no neighbour"
      continue
    }
    set distance [nearest $centre $others]
    set worst_neighbour [expr {max($worst_neighbour, $distance)}]
    if {$distance > $max_neighbour} {
      lassign $centre x y
      check::fail "spare cluster $number at ([check::microns $x], [check::microns $y]) is\
        [check::microns $distance] um from its nearest neighbour, more than [check::microns $max_neighbour] um"
    }
  }

  # Read the spares that an ECO has used
  # Their cells stay in their clusters, but their inputs and outputs may carry the ECO's nets.
  set used {}
  if {[check::option spares_used] ne ""} {
    if {[catch {open [check::option spares_used] r} channel]} {
      check::fail "spares: cannot read [check::option spares_used]"
    } else {
      foreach line [split [read $channel] "\n"] {
        if {[llength $line]} {
          dict set used [lindex $line 0] 1
        }
      }
      close $channel
      puts "spares: [dict size $used] spare cells used by an ECO, their pins not checked against the ties"
    }
  }

  # Check the tie nets and every spare pin
  set flops 0
  set clocks [dict create]
  foreach number [dict keys $clusters] {
    set high spare_${number}_high
    set low spare_${number}_low
    foreach member [dict get $clusters $number] {
      lassign $member inst role
      set name [$inst getName]
      if {$role in {tie_high tie_low}} {
        set net [expr {$role eq "tie_high" ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [net_name $iterm] ne $net} {
            check::fail "spare tie $name drives '[net_name $iterm]', not $net"
          }
        }
        continue
      }
      if {$role eq "flop"} {
        incr flops
        if {![dict exists $used $name] && [net_name [$inst findITerm D]] ne $low} {
          check::fail "spare flop $name has D on '[net_name [$inst findITerm D]]', not $low"
        }
        set enable [root_port [$inst findITerm SE]]
        if {$enable ne $enable_port} {
          check::fail "spare flop $name has SE from '$enable', not $enable_port"
        }
        set clock [root_port [$inst findITerm CLK]]
        if {$clock eq ""} {
          check::fail "spare flop $name has a clock from no input port"
        } else {
          dict incr clocks $clock
        }
        continue
      }
      if {[dict exists $used $name]} {
        continue
      }
      set tie [expr {$role in $high_roles ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {![is_signal $iterm]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [net_name $iterm] ne $tie} {
          check::fail "spare gate $name has $pin on '[net_name $iterm]', not $tie"
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          check::fail "spare gate $name drives net [net_name $iterm], so it is no longer spare"
        }
      }
    }

    # Keep the tie nets within their cluster
    foreach net_name [list $high $low] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        check::fail "spare cluster $number has no net $net_name"
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match spare_${number}_* [[$iterm getInst] getName]]} {
          check::fail "tie net $net_name reaches [[$iterm getInst] getName], outside its cluster"
        }
      }
      if {[llength [$net getBTerms]]} {
        check::fail "tie net $net_name reaches a port"
      }
    }
  }

  # Check the reach from the level's own cells
  set complete_points [lmap number $complete {dict get $centres $number}]
  set own 0
  set worst_reach 0
  set far {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![check::is_standard_cell $master] || [check::is_physical_only $master] || [check::is_spare $inst]} {
      continue
    }
    incr own
    if {[llength $complete_points] == 0} {
      continue
    }
    set distance [nearest [cell_centre $inst] $complete_points]
    set worst_reach [expr {max($worst_reach, $distance)}]
    if {$distance > $reach} {
      lappend far [list $distance [$inst getName]]
    }
  }
  if {[llength $far]} {
    set far [lsort -real -decreasing -index 0 $far]
    foreach entry [lrange $far 0 4] {
      check::fail "cell [lindex $entry 1] is [check::microns [lindex $entry 0]] um from the nearest spare cluster"
    }
    check::fail "[llength $far] of $own own cells lie more than [check::microns $reach] um from a spare cluster"
  }

  # Check that clusters serve each region of the top
  set region_text ""
  if {$level eq "top"} {
    set region_reach [ord::microns_to_dbu [check::expect spare_region_reach spare_region_reach]]
    set registers [dict create]
    foreach inst [$block getInsts] {
      if {![check::is_register [$inst getMaster]] || [check::is_spare $inst]} {
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      dict for {region patterns} [check::expect spare_regions spare_regions] {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            dict lappend registers $region [cell_centre $inst]
            break
          }
        }
      }
    }
    set served {}
    dict for {region patterns} [check::expect spare_regions spare_regions] {
      if {![dict exists $registers $region]} {
        check::fail "spare region $region: no register matches $patterns"
        continue
      }
      set serving {}
      foreach number $complete {
        if {[nearest [dict get $centres $number] [dict get $registers $region]] <= $region_reach} {
          lappend serving $number
        }
      }
      puts "spare region $region: [llength [dict get $registers $region]] registers, clusters [join $serving { }]"
      if {[llength $serving] < 2} {
        check::fail "spare region $region is served by [llength $serving] clusters within\
          [check::microns $region_reach] um of its registers, fewer than 2"
      }
      lappend served "$region [llength $serving]"
    }
    set region_text ", clusters by region: [join $served {, }]"
  }

  # Check that the level's own cells use each spare master
  # Only the routed layout counts, because repair in the later stages chooses drives that
  # placement does not yet use. Ties are left out, because the kit has a single drive of each.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set used [dict create]
    foreach inst [$block getInsts] {
      if {![check::is_spare $inst]} {
        dict incr used [[$inst getMaster] getName]
      }
    }
    foreach entry [check::expect spare_cluster spare_cluster] {
      set master [lindex $entry 1]
      if {![dict exists $used $master]} {
        check::fail "spare master $master is used by no other cell of the level"
      }
    }
    set master_text "masters checked against the level's own cells"
  } else {
    puts "note: the layout is not routed, so the spare masters' use by other cells was not checked"
    set master_text "masters not checked before routing"
  }

  # Report the summary
  set clock_text [join [lmap {port count} $clocks {string cat "$count on $port"}] ", "]
  set summary [format "%d of %d clusters complete (minimum %d), %d cells, %d flops (%s), nearest neighbour at most\
    %s um (limit %s), %s own cells within %s um of a cluster (limit %s)%s, %s" \
    [llength $complete] [dict size $clusters] $min_clusters $cells $flops $clock_text \
    [check::microns $worst_neighbour] [check::microns $max_neighbour] $own [check::microns $worst_reach] \
    [check::microns $reach] $region_text $master_text]
  if {$check::failures == $before} {
    check::pass "spares: $summary"
  } else {
    puts "spares: $summary"
  }
}

foreach name $checks {
  switch -- $name {
    utilization { check_utilization $block }
    pins { check_pins $block $level }
    keepouts { check_keepouts $block }
    orientation { check_orientation $block }
    scan { check_scan $block }
    layers { check_layers $block }
    channels { check_channels $block }
    spares { check_spares $block $level }
    default { check::abort "unknown check $name" }
  }
}
check::finish "level $level"
