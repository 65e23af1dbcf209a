# Top abstract on the L outline

# Load the routed top
if {[info exists ::env(XTE_HOOKS)]} {
  source $::env(XTE_HOOKS)
}
set out_dir $::env(XTE_OUT)
set top xte_top
file mkdir $out_dir
read_db $::env(XTE_INPUT)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Write the bounding-square abstract
# Its pins and power pins go into the L abstract unchanged, and only its OBS is replaced.
set square_lef $out_dir/${top}_square.lef
write_abstract_lef -bloat_occupied_layers $square_lef
puts "abstract: wrote ${top}_square.lef"

# Find the notch from the die polygon
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline {*}$point
}
set xs {}
set ys {}
foreach {x y} $outline {
  lappend xs $x
  lappend ys $y
}
set xmin [tcl::mathfunc::min {*}$xs]
set ymin [tcl::mathfunc::min {*}$ys]
set xmax [tcl::mathfunc::max {*}$xs]
set ymax [tcl::mathfunc::max {*}$ys]
set notch_x {}
set notch_y {}
foreach {x y} $outline {
  if {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
    lassign [list $x $y] notch_x notch_y
  }
}
if {[llength $outline] != 12 || [lsearch -exact [lmap {x y} $outline {list $x $y}] [list $xmax $ymax]] >= 0
    || $notch_x eq {}} {
  error "abstract: the die is not an L with its notch at the top right"
}
puts [format "abstract: L %.3f x %.3f um, notch from (%.3f %.3f)" [ord::dbu_to_microns $xmax] \
  [ord::dbu_to_microns $ymax] [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]

# Map a master point through an orientation
proc orient_point {orient x y} {
  switch $orient {
    R0 {list $x $y}
    R90 {list [expr {-$y}] $x}
    R180 {list [expr {-$x}] [expr {-$y}]}
    R270 {list $y [expr {-$x}]}
    MY {list [expr {-$x}] $y}
    MYR90 {list [expr {-$y}] [expr {-$x}]}
    MX {list $x [expr {-$y}]}
    MXR90 {list $y $x}
  }
}

# Tell whether a box keeps a margin inside the L
proc deep_inside {x1 y1 x2 y2 margin} {
  global xmin ymin xmax ymax notch_x notch_y
  expr {$x1 >= $xmin + $margin && $y1 >= $ymin + $margin && $x2 <= $xmax - $margin && $y2 <= $ymax - $margin
    && !($x2 > $notch_x - $margin && $y2 > $notch_y - $margin)}
}

# Keep a metal box that comes near the outline
# Shapes deeper than this margin can neither stick out of the L nor lie in a pin's reach.
set edge_margin 2000
set metal [dict create]
proc keep_box {layer x1 y1 x2 y2 owner} {
  global metal edge_margin
  if {[$layer getType] ne "ROUTING" || [deep_inside $x1 $y1 $x2 $y2 $edge_margin]} {
    return
  }
  dict lappend metal [$layer getName] [list $x1 $y1 $x2 $y2 $owner]
}

# Keep each layer of a via placed at a box
proc keep_via {via x1 y1 owner} {
  set origin [$via getBBox]
  set dx [expr {$x1 - [$origin xMin]}]
  set dy [expr {$y1 - [$origin yMin]}]
  foreach box [$via getBoxes] {
    keep_box [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $owner
  }
}

# Collect supply wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        keep_via $via [$box xMin] [$box yMin] [$net getName]
      } else {
        keep_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}

# Collect signal wires
# The tool hook also returns the router's patches, which the path iterator leaves out. The stock
# path serves where the hook is missing, and the stage says so.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[info procs hook_wire_shapes] ne ""} {
    hook_wire_shapes $wire [list keep_box] [list keep_via] [$net getName]
    continue
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        keep_via $via [$shape xMin] [$shape yMin] [$net getName]
      } else {
        keep_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
      }
    }
  }
}
if {[info procs hook_wire_shapes] eq ""} {
  puts "abstract: no wire shape hook, so the router's patches are left out of the obstruction edges"
}

# Collect the pins and obstructions of instances near the outline
# A pin shape belongs to its net, and an obstruction to no net.
set edge_instances 0
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[deep_inside [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $edge_margin]} {
    continue
  }
  incr edge_instances
  set master [$inst getMaster]
  set orient [$inst getOrient]
  lassign [orient_point $orient 0 0] ax ay
  lassign [orient_point $orient [$master getWidth] [$master getHeight]] bx by
  set offset_x [expr {[$bbox xMin] - min($ax, $bx)}]
  set offset_y [expr {[$bbox yMin] - min($ay, $by)}]
  set boxes {}
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set owner [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : "[$inst getName]/[$mterm getName]"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box $owner
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes $box "[$inst getName]/OBS"
  }
  foreach {box owner} $boxes {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    lassign [orient_point $orient [$box xMin] [$box yMin]] px py
    lassign [orient_point $orient [$box xMax] [$box yMax]] qx qy
    keep_box [$box getTechLayer] [expr {$offset_x + min($px, $qx)}] [expr {$offset_y + min($py, $qy)}] \
      [expr {$offset_x + max($px, $qx)}] [expr {$offset_y + max($py, $qy)}] $owner
  }
}
puts "abstract: [llength [concat {*}[dict values $metal]]] metal shapes within\
  [ord::dbu_to_microns $edge_margin] um of the outline, $edge_instances instances"

# Measure how far each layer's metal reaches past the L
# An edge of the layer's obstruction moves out by that much, so it covers every shape of the block.
set overhang [dict create]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set grow [dict create left 0 bottom 0 right 0 top 0 notch_x 0 notch_y 0]
  foreach item [expr {[dict exists $metal $name] ? [dict get $metal $name] : {}}] {
    lassign $item x1 y1 x2 y2 owner
    dict set grow left [expr {max([dict get $grow left], $xmin - $x1)}]
    dict set grow bottom [expr {max([dict get $grow bottom], $ymin - $y1)}]
    dict set grow right [expr {max([dict get $grow right], $x2 - $xmax)}]
    dict set grow top [expr {max([dict get $grow top], $y2 - $ymax)}]
    if {$x2 > $notch_x && $y2 > $notch_y} {
      if {$x1 >= $notch_x && $y1 >= $notch_y} {
        error "abstract: $owner has a $name shape inside the notch"
      }
      if {$x1 < $notch_x} {
        dict set grow notch_x [expr {max([dict get $grow notch_x], $x2 - $notch_x)}]
      }
      if {$y1 < $notch_y} {
        dict set grow notch_y [expr {max([dict get $grow notch_y], $y2 - $notch_y)}]
      }
    }
  }
  dict set overhang $name $grow
  set moved {}
  dict for {side amount} $grow {
    if {$amount > 0} {
      lappend moved "$side [ord::dbu_to_microns $amount]"
    }
  }
  if {$moved ne {}} {
    puts "abstract: $name metal past the outline: [join $moved {, }] um"
  }
}

# Subtract a box from a list of boxes
proc subtract {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set kept {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend kept $box
      continue
    }
    if {$cx1 > $x1} {
      lappend kept [list $x1 $y1 $cx1 $y2]
    }
    if {$cx2 < $x2} {
      lappend kept [list $cx2 $y1 $x2 $y2]
    }
    set mx1 [expr {max($x1, $cx1)}]
    set mx2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} {
      lappend kept [list $mx1 $y1 $mx2 $cy1]
    }
    if {$cy2 < $y2} {
      lappend kept [list $mx1 $cy2 $mx2 $y2]
    }
  }
  return $kept
}

# Give each layer its L
proc layer_l {name} {
  global xmin ymin xmax ymax notch_x notch_y overhang
  set grow [dict get $overhang $name]
  set x1 [expr {$xmin - [dict get $grow left]}]
  set y1 [expr {$ymin - [dict get $grow bottom]}]
  set x2 [expr {$xmax + [dict get $grow right]}]
  set y2 [expr {$ymax + [dict get $grow top]}]
  set inner_x [expr {$notch_x + [dict get $grow notch_x]}]
  set inner_y [expr {$notch_y + [dict get $grow notch_y]}]
  return [subtract [list [list $x1 $y1 $x2 $y2]] [list $inner_x $inner_y [expr {$x2 + 1}] [expr {$y2 + 1}]]]
}

# Open a reach from each notch pin to the notch
# The reach is the pin's width plus the layer's spacing to wide metal on each side, because the
# router spaces a wire from an obstruction as from metal of its drawn width. It runs from that
# spacing behind the pin out to the layer's obstruction edge, so a wire can end anywhere on the pin.
# The pins on the outer edges stay under the obstruction as before. They lie as close as 0.144 um,
# less than one such reach.
set max_pin_depth 500
set reaches [dict create]
set reach_count [dict create]
set covered_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set spacing [$layer getSpacing [expr {$xmax - $xmin}] 0]
      set grow [dict get $overhang $name]
      set edges [list \
        left [expr {$x1 - $xmin}] bottom [expr {$y1 - $ymin}] right [expr {$xmax - $x2}] top [expr {$ymax - $y2}] \
        notch_x [expr {$y2 > $notch_y ? $notch_x - $x2 : 1e9}] notch_y [expr {$x2 > $notch_x ? $notch_y - $y2 : 1e9}]]
      set side {}
      set depth 1e9
      foreach {edge distance} $edges {
        if {$distance >= 0 && $distance < $depth} {
          lassign [list $edge $distance] side depth
        }
      }
      if {$side ni {notch_x notch_y} || $depth > $max_pin_depth} {
        incr covered_pins
        continue
      }
      set cut [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      if {$side eq "notch_x"} {
        lset cut 2 [expr {$notch_x + [dict get $grow notch_x]}]
      } else {
        lset cut 3 [expr {$notch_y + [dict get $grow notch_y]}]
      }

      # Refuse a reach that would bare metal of another net
      lassign $cut cx1 cy1 cx2 cy2
      foreach item [expr {[dict exists $metal $name] ? [dict get $metal $name] : {}}] {
        lassign $item mx1 my1 mx2 my2 owner
        if {$owner ne [[$bterm getNet] getName] && $mx1 < $cx2 && $mx2 > $cx1 && $my1 < $cy2 && $my2 > $cy1} {
          error "abstract: $owner has $name metal in the reach of pin [$bterm getName]"
        }
      }
      dict lappend reaches $name $cut
      dict incr reach_count "$side $name"
    }
  }
}
dict for {key count} $reach_count {
  lassign $key side name
  puts "abstract: $count pin reaches on $name to the notch's [dict get {notch_x vertical notch_y horizontal} $side] edge"
}
puts "abstract: $covered_pins signal pins away from the notch stay under the obstruction"

# Format a dbu value in microns
proc um {value} {
  set text [format %.3f [ord::dbu_to_microns $value]]
  return [regsub {\.?0+$} $text {}]
}

# Read the bounding-square abstract
set channel [open $square_lef r]
set square_lines [split [read $channel] "\n"]
close $channel
set obs_start [lsearch -regexp $square_lines {^\s*OBS\s*$}]
set obs_end [expr {$obs_start + [lsearch -regexp [lrange $square_lines $obs_start end] {^\s*END\s*$}]}]
if {$obs_start < 0 || $obs_end <= $obs_start} {
  error "abstract: no OBS in $square_lef"
}
set obs_layers {}
foreach line [lrange $square_lines $obs_start $obs_end] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    lappend obs_layers $name
  }
}

# Build the L obstruction of every layer that the square covered
set obs_lines [list "  OBS"]
set rect_count 0
foreach name $obs_layers {
  set boxes [layer_l $name]
  foreach cut [expr {[dict exists $reaches $name] ? [dict get $reaches $name] : {}}] {
    set boxes [subtract $boxes $cut]
  }
  lappend obs_lines "    LAYER $name ;"
  foreach box [lsort -index 1 -integer [lsort -index 0 -integer $boxes]] {
    lassign $box x1 y1 x2 y2
    lappend obs_lines "     RECT  [um $x1] [um $y1] [um $x2] [um $y2] ;"
    incr rect_count
  }
}
lappend obs_lines "  END"

# Write the L abstract
set lef_file $out_dir/$top.lef
set channel [open $lef_file w]
puts $channel [join [concat [lrange $square_lines 0 [expr {$obs_start - 1}]] $obs_lines \
  [lrange $square_lines [expr {$obs_end + 1}] end]] "\n"]
close $channel
puts "abstract: wrote $top.lef, $rect_count obstruction rectangles on [llength $obs_layers] layers"

# Write the outline DEF with the pins
set def_file $out_dir/$top.def
set channel [open $def_file w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN $top ;"
puts $channel "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $channel "DIEAREA [join [lmap {x y} $outline {format "( %d %d )" $x $y}] { }] ;"
puts $channel "PINS [llength [$block getBTerms]] ;"
foreach bterm [$block getBTerms] {
  set special [expr {[[$bterm getNet] isSpecial] ? " + SPECIAL" : ""}]
  puts $channel "    - [$bterm getName] + NET [[$bterm getNet] getName]$special + DIRECTION [$bterm getIoType]\
    + USE [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    set status [string map {FIRM FIXED LOCKED FIXED} [$bpin getPlacementStatus]]
    set anchor [$bpin getBBox]
    set anchor_x [$anchor xMin]
    set anchor_y [$anchor yMin]
    puts $channel "      + PORT"
    foreach box [$bpin getBoxes] {
      puts $channel [format "        + LAYER %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $anchor_x}] [expr {[$box yMin] - $anchor_y}] \
        [expr {[$box xMax] - $anchor_x}] [expr {[$box yMax] - $anchor_y}]]
    }
    puts $channel "        + $status ( $anchor_x $anchor_y ) N"
  }
  puts $channel "      ;"
}
puts $channel "END PINS"
puts $channel "END DESIGN"
close $channel
puts "abstract: wrote $top.def, [expr {[llength $outline] / 2}] outline points and [llength [$block getBTerms]] pins"
