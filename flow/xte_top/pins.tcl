# Top pin placement

# Expand a pin list into port names
proc expand_ports {tokens} {
  set names {}
  foreach token $tokens {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[llength [get_ports -quiet $token]] == 1} {
      lappend names $token
    } else {
      set bits {}
      foreach port [get_ports -quiet "$token\[*\]"] {
        regexp {\[(\d+)\]$} [get_full_name $port] -> bit
        lappend bits [list $bit [get_full_name $port]]
      }
      if {$bits eq {}} {
        error "floorplan: no port matches $token"
      }
      foreach pair [lsort -integer -index 0 $bits] {
        lappend names [lindex $pair 1]
      }
    }
  }
  return $names
}

# Collect the supply wires on a layer as boxes in dbu
proc supply_boxes {layer_name} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $boxes
}

# Tell whether a pin box comes within a clearance of a supply wire
proc pin_blocked {boxes x1 y1 x2 y2 clearance} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 + $clearance && $bx2 > $x1 - $clearance && $by1 < $y2 + $clearance && $by2 > $y1 - $clearance} {
      return 1
    }
  }
  return 0
}

# Map pin regions to slot edges
# Each region is an edge and the side on which the die lies. place_pin, told to force a pin
# onto the die boundary, moves it out to the bounding box, which misses the notch, so every pin
# is set just inside its edge here. The router treats the notch as an obstruction, and a pin
# that touches it breaks the short and end-of-line rules, so the notch pins stand
# pin_notch_inset back from its edges.
set notch_pin_x [expr {$notch_x - $pin_notch_inset}]
set notch_pin_y [expr {$notch_y - $pin_notch_inset}]
set pin_regions [dict create \
  notch_vertical [list $notch_pin_x [slot_y 2] $notch_pin_x [slot_y 3] -1] \
  notch_horizontal [list [slot_x 2] $notch_pin_y [slot_x 3] $notch_pin_y -1] \
  bottom [list [slot_x 1] 0 [slot_x 2] 0 1]]

# Place pins in plan order along their regions
# A pin whose track a strap covers goes on the next free track.
set placed {}
set moved 0
foreach segment $pin_plan {
  lassign $segment region layer tokens
  lassign [dict get $pin_regions $region] x1 y1 x2 y2 inward
  set width [ord::dbu_to_microns [[[$db getTech] findLayer $layer] getWidth]]
  set names [expand_ports $tokens]
  set count [llength $names]
  set length [expr {max($x2 - $x1, $y2 - $y1) - 2 * $pin_margin}]
  set step [expr {$length / $count}]
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
  if {$x1 == $x2} {
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
  } else {
    lassign [$grid getGridPatternX 0] track_origin track_count track_step
  }
  set track_origin [ord::dbu_to_microns $track_origin]
  set track_step [ord::dbu_to_microns $track_step]
  set boxes [supply_boxes $layer]
  set clearance [ord::microns_to_dbu [expr {2 * $track_step}]]
  set last_track -1
  set index 0
  foreach name $names {
    set along [expr {($x1 == $x2 ? $y1 : $x1) + $pin_margin + ($index + 0.5) * $step}]
    set track [expr {max(round(($along - $track_origin) / $track_step), $last_track + 1)}]

    # Step past straps on the pin layer
    while 1 {
      set along [expr {$track_origin + $track * $track_step}]
      if {$x1 == $x2} {
        set box [list [expr {$x1 - ($inward < 0 ? $pin_length : 0)}] [expr {$along - $width / 2}] \
          [expr {$x1 + ($inward > 0 ? $pin_length : 0)}] [expr {$along + $width / 2}]]
      } else {
        set box [list [expr {$along - $width / 2}] [expr {$y1 - ($inward < 0 ? $pin_length : 0)}] \
          [expr {$along + $width / 2}] [expr {$y1 + ($inward > 0 ? $pin_length : 0)}]]
      }
      set box_dbu {}
      foreach value $box {
        lappend box_dbu [ord::microns_to_dbu $value]
      }
      if {![pin_blocked $boxes {*}$box_dbu $clearance]} {
        break
      }
      incr track
      incr moved
    }
    set last_track $track
    if {$along > max($x2, $y2) - $pin_margin / 2} {
      error "floorplan: no track left for $name on $region"
    }
    if {$x1 == $x2} {
      set location [list [expr {$x1 + $inward * $pin_length / 2}] $along]
      set size [list $pin_length $width]
    } else {
      set location [list $along [expr {$y1 + $inward * $pin_length / 2}]]
      set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed $name
    incr index
  }
  puts [format "floorplan: %d pins on %s (%s), %.3f um apart" $count $region $layer $step]
}
puts "floorplan: $moved pin moves past supply straps"

# Keep other nets out of each notch pin's reach
# The abstract opens each notch pin's own layer from the pin out to the notch, with the spacing to
# wide metal on each side and behind it, so that a neighbor's wire can come straight in. Walls of
# obstruction round that reach keep the top's wires of other nets out of it: the router spaces
# wires from an obstruction as from wide metal, so none fits between a wall and the pin. The pin's
# own net then reaches the pin by a via.
set reach_walls 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(snap|kern)_} [$bterm getName] -> group]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $pin_reach_spacing}]
      set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $pin_reach_spacing}]
      set x2 [expr {[ord::dbu_to_microns [$box xMax]] + $pin_reach_spacing}]
      set y2 [expr {[ord::dbu_to_microns [$box yMax]] + $pin_reach_spacing}]
      set wall $pin_reach_wall
      if {$group eq "snap"} {
        set walls [list [list [expr {$x1 - $wall}] [expr {$y1 - $wall}] $notch_x $y1] \
          [list [expr {$x1 - $wall}] $y2 $notch_x [expr {$y2 + $wall}]] [list [expr {$x1 - $wall}] $y1 $x1 $y2]]
      } else {
        set walls [list [list [expr {$x1 - $wall}] [expr {$y1 - $wall}] $x1 $notch_y] \
          [list $x2 [expr {$y1 - $wall}] [expr {$x2 + $wall}] $notch_y] [list $x1 [expr {$y1 - $wall}] $x2 $y1]]
      }
      foreach part $walls {
        odb::dbObstruction_create $block $layer {*}[lmap value $part {ord::microns_to_dbu $value}]
      }
      incr reach_walls
    }
  }
}
puts "floorplan: $reach_walls notch pin reaches walled off from other nets"

# Check that every signal port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne {}} {
  error "floorplan: ports without a place in the pin plan: $missing"
}
