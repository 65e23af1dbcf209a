#!/usr/bin/env tclsh
# Notch check of the top abstract

# The abstract gives the L as a rectangle, so the notch must be blocked on every metal layer.
if {[llength $argv] != 2} {
  puts stderr "usage: notch.tcl DEF LEF"
  exit 2
}
lassign $argv def_file lef_file
set metal_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Read the outline from the DEF header
set units 0
set outline {}
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA(.*);} $line -> points]} {
    foreach {x y} [regexp -all -inline {\-?\d+} $points] {
      lappend outline [expr {double($x) / $units}] [expr {double($y) / $units}]
    }
    break
  }
}
close $channel
if {$units == 0 || [llength $outline] != 12} {
  puts "notch: FAIL no six-vertex DIEAREA in $def_file"
  exit 1
}

# Find the notch between the missing corner and the inner vertex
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
set missing {}
foreach corner [list [list $xmin $ymin] [list $xmin $ymax] [list $xmax $ymin] [list $xmax $ymax]] {
  set found 0
  foreach {x y} $outline {
    if {$x == [lindex $corner 0] && $y == [lindex $corner 1]} {
      set found 1
    }
  }
  if {!$found} {
    set missing $corner
  }
}
set inner {}
foreach {x y} $outline {
  if {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
    set inner [list $x $y]
  }
}
if {$missing eq {} || $inner eq {}} {
  puts "notch: FAIL the outline is not an L"
  exit 1
}
set notch [list \
  [tcl::mathfunc::min [lindex $missing 0] [lindex $inner 0]] [tcl::mathfunc::min [lindex $missing 1] [lindex $inner 1]] \
  [tcl::mathfunc::max [lindex $missing 0] [lindex $inner 0]] [tcl::mathfunc::max [lindex $missing 1] [lindex $inner 1]]]
puts "notch: outline $outline um"
puts "notch: notch $notch um"

# Collect the abstract's size, obstructions and pin shapes
set size {}
set section {}
set layer {}
set obstructions [dict create]
set pin_shapes {}
set polygons 0
set channel [open $lef_file r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [list $width $height]
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {[regexp {^PIN\s} $line]} {
    set section pin
  } elseif {$line eq "END" && $section eq "obs"} {
    set section {}
  } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    set rect [list $x1 $y1 $x2 $y2]
    if {$section eq "obs"} {
      dict lappend obstructions $layer $rect
    } elseif {$section eq "pin"} {
      lappend pin_shapes $layer $rect
    }
  } elseif {[regexp {^POLYGON\s} $line]} {
    incr polygons
  }
}
close $channel
puts "notch: LEF SIZE [join $size { BY }] um, [llength [dict keys $obstructions]] obstruction layers, $polygons polygons"

# Check that one obstruction covers the whole notch on each metal layer
lassign $notch nx1 ny1 nx2 ny2
set open_layers {}
foreach metal $metal_layers {
  set cover {}
  if {[dict exists $obstructions $metal]} {
    foreach rect [dict get $obstructions $metal] {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $nx1 && $y1 <= $ny1 && $x2 >= $nx2 && $y2 >= $ny2} {
        set cover $rect
        break
      }
    }
  }
  if {$cover eq {}} {
    lappend open_layers $metal
    puts "notch: $metal OPEN"
  } else {
    puts "notch: $metal blocked by RECT $cover"
  }
}

# Check that no pin lies inside the notch
set notch_pins 0
foreach {metal rect} $pin_shapes {
  lassign $rect x1 y1 x2 y2
  if {$x1 > $nx1 && $x2 < $nx2 && $y1 > $ny1 && $y2 < $ny2} {
    incr notch_pins
  }
}

if {[llength $open_layers] > 0 || $notch_pins > 0} {
  puts "notch: FAIL open layers {$open_layers}, $notch_pins pin shapes inside the notch"
  exit 1
}
puts "notch: PASS the notch is blocked on [join $metal_layers {, }]"
