# Notch floorplan test

set platform $::env(FLOW_HOME)/platforms/asap7
set abstract $::env(XTE_ABSTRACT)
set outline_def $::env(XTE_OUTLINE)
set out_dir $::env(XTE_OUT)
file mkdir $out_dir
set failures 0
proc fail {text} {
  incr ::failures
  puts "integration: FAIL $text"
}

# Read the technology, the cells and the top abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
puts "integration: abstract $abstract"

# Find the notch in the outline DEF
set channel [open $outline_def r]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || ![regexp {DIEAREA([^;]*);} $text -> points]} {
  error "integration: no units or DIEAREA in $outline_def"
}
set outline [regexp -all -inline {\-?\d+} $points]
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set notch {}
foreach {x y} $outline {
  if {$x > [tcl::mathfunc::min {*}$xs] && $x < [tcl::mathfunc::max {*}$xs]
      && $y > [tcl::mathfunc::min {*}$ys] && $y < [tcl::mathfunc::max {*}$ys]} {
    set notch [list $x $y [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}
if {[llength $outline] != 12 || $notch eq {}} {
  error "integration: no L outline in $outline_def"
}
set notch_um [lmap value $notch {expr {$value / double($units)}}]
puts "integration: notch [join $notch_um { }] um from $outline_def"

# Write the chip netlist
# Two cells in the notch stand in for the equalizer and the subtraction filters. One drives
# snap_valid and the other takes kern_valid.
set netlist $out_dir/chip.v
set channel [open $netlist w]
puts $channel "module xte_chip ();
  wire snap_valid;
  wire kern_valid;
  xte_top u_top (.snap_valid(snap_valid), .kern_valid(kern_valid));
  BUFx2_ASAP7_75t_R u_equalizer (.Y(snap_valid));
  BUFx2_ASAP7_75t_R u_filter (.A(kern_valid));
endmodule"
close $channel
read_verilog $netlist
link_design xte_chip
set block [ord::get_db_block]

# Make a die larger than the block
# The floorplan wants every macro inside the core, so the rows span the whole die.
lassign $notch_um notch_x1 notch_y1
initialize_floorplan -die_area {0 0 400 400} -core_area {0 0 400 400} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# Place the top at the origin
set top [$block findInst u_top]
$top setOrient R0
$top setLocation 0 0
$top setPlacementStatus FIRM

# Place the neighbor cells near the pins they serve
# The placer sees the top as its bounding square, because the kit has no OVERLAP layer, so the
# cells are placed by hand and fixed.
proc place_near {name x y} {
  set block [ord::get_db_block]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x [$row_box xMin]
    set row_y [$row_box yMin]
    if {$y_dbu >= $row_y && $y_dbu < [$row_box yMax]} {
      set site_width [[$row getSite] getWidth]
      set inst [$block findInst $name]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$row_x + (($x_dbu - $row_x) / $site_width) * $site_width}] $row_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "integration: no row at $y um for $name"
}
set snap_pin [lindex [[[$top getMaster] findMTerm snap_valid] getMPins] 0]
set kern_pin [lindex [[[$top getMaster] findMTerm kern_valid] getMPins] 0]
place_near u_equalizer [expr {$notch_x1 + 1.5}] [ord::dbu_to_microns [[$snap_pin getBBox] yMin]]
place_near u_filter [ord::dbu_to_microns [[$kern_pin getBBox] xMin]] [expr {$notch_y1 + 1.5}]
foreach name {u_equalizer u_filter} {
  set box [[$block findInst $name] getBBox]
  puts [format "integration: %s at (%.3f %.3f)" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Check the neighbors against the notch and the top's obstructions
foreach name {u_equalizer u_filter} {
  set box [[$block findInst $name] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  lassign [lmap value $notch_um {ord::microns_to_dbu $value}] nx1 ny1 nx2 ny2
  if {$x1 < $nx1 || $y1 < $ny1 || $x2 > $nx2 || $y2 > $ny2} {
    fail "$name lies outside the notch"
  }
  set hits [dict create]
  foreach obstruction [[$top getMaster] getObstructions] {
    if {[$obstruction xMin] < $x2 && [$obstruction xMax] > $x1 && [$obstruction yMin] < $y2 && [$obstruction yMax] > $y1} {
      dict set hits [[$obstruction getTechLayer] getName] 1
    }
  }
  if {[dict size $hits] > 0} {
    fail "$name overlaps obstructions of u_top on [join [dict keys $hits] { }]"
  } else {
    puts "integration: $name overlaps no obstruction of u_top"
  }
}

# Route the two nets
set drc_file $out_dir/drc.rpt
file delete $drc_file
set routed 0
if {[catch {global_route} message]} {
  fail "global routing stopped: $message"
} elseif {[catch {detailed_route -output_drc $drc_file -verbose 0} message]} {
  fail "detailed routing stopped: $message"
} else {
  set routed 1
}

# Count the router's violations
if {$routed} {
  set violations 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "integration: router DRC count $violations"
  if {$violations > 0} {
    fail "the router left $violations violations"
  }
}

# Collect a terminal's pin shapes in the die
proc terminal_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2}
        default {error "integration: orientation $orient of [$inst getName] is not handled"}
      }
      lappend boxes [list [[$shape getTechLayer] getName] [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] \
        [expr {$x2 + [$box xMin]}] [expr {$y2 + [$box yMin]}]]
    }
  }
  return $boxes
}

# Tell whether a net's wire joins all of its terminals
# Shapes on one layer join where they touch, and the layers of a via join each other.
proc net_connects {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set groups {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          set dx [expr {[$shape xMin] - [$origin xMin]}]
          set dy [expr {[$shape yMin] - [$origin yMin]}]
          set group {}
          foreach box [$via getBoxes] {
            lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
              [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          }
          lappend groups $group
        } else {
          lappend groups [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
            [$shape yMax]]]
        }
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [llength $groups]
    lappend groups [terminal_boxes $iterm]
  }

  # Merge groups that touch until none do
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
        foreach a [lindex $groups $i] {
          foreach b [lindex $groups $j] {
            lassign $a layer_a ax1 ay1 ax2 ay2
            lassign $b layer_b bx1 by1 bx2 by2
            if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
              set merged 1
              break
            }
          }
          if {$merged} break
        }
        if {$merged} {
          lset groups $i [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace $groups $j $j]
          set terminals [lmap index $terminals {expr {$index == $j ? $i : ($index > $j ? $index - 1 : $index)}}]
        }
      }
    }
  }
  return [expr {[llength [lsort -unique $terminals]] == 1 && [llength $terminals] > 1}]
}

# Check that both nets connect
foreach {net_name ends} {snap_valid {u_equalizer/Y to u_top/snap_valid} kern_valid {u_top/kern_valid to u_filter/A}} {
  if {[net_connects $net_name]} {
    puts "integration: $net_name connects $ends"
  } else {
    fail "$net_name does not connect $ends"
  }
}

write_def $out_dir/chip.def
if {$failures > 0} {
  puts "integration: FAIL $failures findings"
  exit 1
}
puts "integration: PASS the neighbors fit the notch and both nets route with no violation"
