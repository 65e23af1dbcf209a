#!/usr/bin/env tclsh
# Notch check of the top abstract

if {[llength $argv] != 2} {
  puts stderr "usage: notch.tcl DEF LEF"
  exit 2
}
lassign $argv def_file lef_file

# Limits in microns
# An obstruction may reach a few nm past a notch edge, as far as half a rail. The reach of a pin must
# stay clear by the kit's spacing to wide metal (M4 to M7), because an obstruction counts as metal of
# its drawn width. A pin may stand back from the edge by at most a few tracks.
set tolerance 0.010
set reach_clearance 0.072
set max_pin_depth 0.5
set notch_pins {snap_* kern_*}

# Layers that the bounding-square abstract covered
set covered_layers {LVTN LVTP RVTN RVTP SLVTN SLVTP nwell pwell Gate Active M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# Report a finding
set findings 0
proc fail {text} {
  incr ::findings
  puts "notch: FAIL $text"
}

# Format a box in microns
proc um_box {box} {
  join [lmap value $box {format %.3f [expr {$value / double($::units)}]}] { }
}

# Read the outline and the pins from the DEF
set units 0
set outline {}
set def_pins [dict create]
set section {}
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
  if {$section eq {}} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^DIEAREA(.*);} $line -> points]} {
      set outline [regexp -all -inline {\-?\d+} $points]
    } elseif {[regexp {^PINS } $line]} {
      set section pins
    }
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> pin]} {
    set boxes {}
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    lappend boxes [list $layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
    if {$orient ne "N"} {
      fail "pin $pin is placed $orient, which this check does not turn"
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      dict lappend def_pins $pin [list $layer [expr {$x1 + $px}] [expr {$y1 + $py}] [expr {$x2 + $px}] [expr {$y2 + $py}]]
    }
    set boxes {}
  }
}
close $channel
if {$units == 0 || [llength $outline] != 12} {
  puts "notch: FAIL no six-vertex DIEAREA in $def_file"
  exit 1
}

# Find the notch at the top right
set xs {}
set ys {}
foreach {x y} $outline {
  lappend xs $x
  lappend ys $y
}
set xmin [tcl::mathfunc::min {*}$xs]
set xmax [tcl::mathfunc::max {*}$xs]
set ymin [tcl::mathfunc::min {*}$ys]
set ymax [tcl::mathfunc::max {*}$ys]
set notch {}
foreach {x y} $outline {
  if {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
    set notch [list $x $y $xmax $ymax]
  }
}
set corners [lmap {x y} $outline {list $x $y}]
if {$notch eq {} || [list $xmax $ymax] in $corners} {
  puts "notch: FAIL the outline is not an L with its notch at the top right"
  exit 1
}
lassign $notch notch_x notch_y
set bbox [list $xmin $ymin $xmax $ymax]
set l_boxes [list [list $xmin $ymin $notch_x $ymax] [list $notch_x $ymin $xmax $notch_y]]
set tolerance [expr {round($tolerance * $units)}]
set reach_clearance [expr {round($reach_clearance * $units)}]
set max_pin_depth [expr {round($max_pin_depth * $units)}]
puts "notch: outline [um_box $bbox] um, notch [um_box $notch] um"

# Read the abstract
set size {}
set class {}
set section {}
set layer {}
set obstructions [dict create]
set lef_pins [dict create]
set polygons 0
set channel [open $lef_file r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [list [expr {round($width * $units)}] [expr {round($height * $units)}]]
  } elseif {[regexp {^CLASS\s+(\S+)} $line -> class]} {
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^USE\s+(POWER|GROUND)} $line] && $section eq "pin"} {
    dict unset lef_pins $pin
    set section supply
  } elseif {$line eq "END" && $section eq "obs"} {
    set section {}
  } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    if {$section eq "obs"} {
      dict lappend obstructions $layer $box
    } elseif {$section eq "pin"} {
      dict lappend lef_pins $pin [list $layer {*}$box]
    }
  } elseif {[regexp {^POLYGON\s} $line]} {
    incr polygons
  }
}
close $channel
puts "notch: LEF $class, SIZE [um_box $size] um, obstructions on [dict size $obstructions] layers"
if {$class ne "BLOCK"} {
  fail "the abstract is CLASS $class, not BLOCK"
}
if {$size ne [list [expr {$xmax - $xmin}] [expr {$ymax - $ymin}]]} {
  fail "SIZE [um_box $size] is not the outline's bounding box"
}
if {$polygons > 0} {
  fail "$polygons POLYGON shapes, which this check does not read"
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

# Tell whether two boxes share area
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Check that every obstruction keeps out of the notch
# Metal of the block past the outer edges is noted, not failed.
set inner_notch [list [expr {$notch_x + $tolerance}] [expr {$notch_y + $tolerance}] $xmax $ymax]
set notes [dict create]
dict for {name boxes} $obstructions {
  foreach box $boxes {
    if {[overlap $box $inner_notch]} {
      lassign $box x1 y1 x2 y2
      fail [format "%s obstruction %s reaches %.3f x %.3f um into the notch" $name [um_box $box] \
        [expr {(min($x2, $xmax) - max($x1, $notch_x)) / double($units)}] \
        [expr {(min($y2, $ymax) - max($y1, $notch_y)) / double($units)}]]
    }
  }
  set past {}
  foreach side {left bottom right top} index {0 1 2 3} sign {-1 -1 1 1} {
    set extent [tcl::mathfunc::max {*}[lmap box $boxes {expr {$sign * ([lindex $box $index] - [lindex $bbox $index])}}]]
    if {$extent > 0} {
      lappend past [format "%s %.3f" $side [expr {$extent / double($units)}]]
    }
  }
  dict set notes $name [expr {$past eq {} ? "" : ", past the bounding box by [join $past {, }] um"}]
}

# Collect each pin's reach to the edge that it faces
# A notch pin faces the notch edge nearest to it, and the strip from its inner end out past that
# edge must hold no obstruction and no other pin of its layer. The L may be left open in that strip
# and within the clearance behind the pin.
set reaches [dict create]
set pin_reaches [dict create]
dict for {pin shapes} $lef_pins {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set sides [list \
      left [expr {$x1 - $xmin}] bottom [expr {$y1 - $ymin}] right [expr {$xmax - $x2}] \
      top [expr {$x2 <= $notch_x ? $ymax - $y2 : inf}] \
      vertical [expr {$y2 > $notch_y && $x2 <= $notch_x ? $notch_x - $x2 : inf}] \
      horizontal [expr {$x2 > $notch_x && $y2 <= $notch_y ? $notch_y - $y2 : inf}]]
    set side {}
    set depth inf
    foreach {edge distance} $sides {
      if {$distance >= 0 && $distance < $depth} {
        lassign [list $edge $distance] side depth
      }
    }
    set approach [expr {$tolerance + $reach_clearance}]
    set across_x [list [expr {$x1 - $reach_clearance}] [expr {$x2 + $reach_clearance}]]
    set across_y [list [expr {$y1 - $reach_clearance}] [expr {$y2 + $reach_clearance}]]
    switch $side {
      left - right - vertical {
        set edge [dict get [list left [expr {$xmin - $approach}] right [expr {$xmax + $approach}] \
          vertical [expr {$notch_x + $approach}]] $side]
        set back [expr {$side eq "left" ? $x2 : $x1}]
        set strip [list [expr {min($edge, $back)}] [lindex $across_y 0] [expr {max($edge, $back)}] [lindex $across_y 1]]
      }
      bottom - top - horizontal {
        set edge [dict get [list bottom [expr {$ymin - $approach}] top [expr {$ymax + $approach}] \
          horizontal [expr {$notch_y + $approach}]] $side]
        set back [expr {$side eq "bottom" ? $y2 : $y1}]
        set strip [list [lindex $across_x 0] [expr {min($edge, $back)}] [lindex $across_x 1] [expr {max($edge, $back)}]]
      }
      default {set strip {}}
    }

    # Widen the strip behind the pin for the area that may stay open
    set zone $strip
    switch $side {
      left {lset zone 2 [expr {$x2 + $reach_clearance}]}
      bottom {lset zone 3 [expr {$y2 + $reach_clearance}]}
      right - vertical {lset zone 0 [expr {$x1 - $reach_clearance}]}
      top - horizontal {lset zone 1 [expr {$y1 - $reach_clearance}]}
    }
    dict lappend reaches $layer [list $pin $side $depth [list $x1 $y1 $x2 $y2] $zone]
    dict lappend pin_reaches $pin [list $layer $side $depth [list $x1 $y1 $x2 $y2] $strip]
  }
}

# Check that the L is covered on every layer but the reaches of its pins
foreach name $covered_layers {
  if {![dict exists $obstructions $name]} {
    fail "$name has no obstruction"
    continue
  }
  set open $l_boxes
  foreach box [dict get $obstructions $name] {
    set open [subtract $open $box]
  }
  foreach reach [expr {[dict exists $reaches $name] ? [dict get $reaches $name] : {}}] {
    lassign [lindex $reach 4] x1 y1 x2 y2
    if {$x1 ne {}} {
      set open [subtract $open [list [expr {$x1 - $tolerance}] [expr {$y1 - $tolerance}] \
        [expr {$x2 + $tolerance}] [expr {$y2 + $tolerance}]]]
    }
  }
  set shown 0
  foreach box $open {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 <= $tolerance || $y2 - $y1 <= $tolerance} {
      continue
    }
    if {[incr shown] <= 10} {
      fail "$name leaves [um_box $box] of the L open"
    }
  }
  if {$shown > 10} {
    fail "$name leaves [expr {$shown - 10}] more boxes of the L open"
  }
  if {$shown == 0} {
    puts "notch: $name [llength [dict get $obstructions $name]] obstructions cover the L but for the reaches\
      of [expr {[dict exists $reaches $name] ? [llength [dict get $reaches $name]] : 0}] pins[dict get $notes $name]"
  }
}

# Check that every notch pin reaches the notch on its layer
set groups [dict create]
dict for {pin shapes} $def_pins {
  set pattern {}
  foreach candidate $notch_pins {
    if {[string match $candidate $pin]} {
      set pattern $candidate
    }
  }
  if {$pattern eq {}} {
    continue
  }
  dict lappend groups $pattern $pin
  if {![dict exists $lef_pins $pin]} {
    fail "pin $pin is missing from the abstract"
    continue
  }
  if {[lsort [dict get $lef_pins $pin]] ne [lsort $shapes]} {
    fail "pin $pin has other shapes in the abstract than in the layout"
  }
  foreach reach [dict get $pin_reaches $pin] {
    lassign $reach layer side depth box strip
    if {$side ni {vertical horizontal} || $depth > $max_pin_depth} {
      fail "pin $pin [um_box $box] on $layer is not on a notch edge"
      continue
    }
    set blocked {}
    foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      if {[overlap $obstruction $strip]} {
        set blocked "obstruction [um_box $obstruction]"
        break
      }
    }
    foreach other [dict get $reaches $layer] {
      if {$blocked eq {} && [lindex $other 0] ne $pin && [overlap [lindex $other 3] $strip]} {
        set blocked "pin [lindex $other 0]"
      }
    }
    if {$blocked ne {}} {
      fail "pin $pin [um_box $box] on $layer is cut off from the notch by $blocked"
      continue
    }
    dict lappend groups "$pattern reached" [list $layer $side $depth]
  }
}

# Sum up each group of notch pins
foreach pattern $notch_pins {
  set pins [expr {[dict exists $groups $pattern] ? [dict get $groups $pattern] : {}}]
  set reached [expr {[dict exists $groups "$pattern reached"] ? [dict get $groups "$pattern reached"] : {}}]
  if {$pins eq {}} {
    fail "no $pattern pins in $def_file"
    continue
  }
  set layers [lsort -unique [lmap item $reached {lindex $item 0}]]
  set sides [lsort -unique [lmap item $reached {lindex $item 1}]]
  set depths [lmap item $reached {expr {[lindex $item 2] / double($units)}}]
  if {$reached eq {}} {
    puts "notch: 0 of [llength $pins] $pattern pins reach the notch"
    continue
  }
  puts [format "notch: %d of %d %s pins reach the notch's %s edge on %s, %.3f to %.3f um back from it" \
    [llength $reached] [llength $pins] $pattern [join $sides /] [join $layers /] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

if {$findings > 0} {
  puts "notch: FAIL $findings findings"
  exit 1
}
puts "notch: PASS the obstructions cover the L alone and every notch pin reaches the notch"
