# Floorplan

source flow/load.tcl
set block [ord::get_db_block]

# Sum cell area with every flop counted as its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Take the frozen die and report utilization against the target
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
  error "floorplan: the core of the frozen die is not a whole number of sites and rows"
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan twins" [llength [$block getInsts]] $flop_count $cell_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "floorplan: utilization %.2f%% at the floorplan, target %.0f%%" \
  [expr {100 * $cell_area / ($core_width * $core_height)}] [expr {100 * $floorplan_utilization}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $routing_layers -]

# Place taps and row end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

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
        set name [get_full_name $port]
        regexp {\[(\d+)\]$} $name -> bit
        lappend bits [list $bit $name]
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

# Place pins in plan order along their edges
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set placed {}
foreach segment $pin_plan {
  lassign $segment edge layer tokens
  set names [expand_ports $tokens]
  set count [llength $names]
  if {$edge in {left right}} {
    set start [expr {$die_bottom + $pin_margin}]
    set length [expr {$die_top - $die_bottom - 2 * $pin_margin}]
  } else {
    set start [expr {$die_left + $pin_margin}]
    set length [expr {$die_right - $die_left - 2 * $pin_margin}]
  }
  set step [expr {$length / $count}]
  lassign $pin_size pin_width pin_length
  set size [expr {$edge in {left right} ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      left   {set location [list $die_left $along]}
      right  {set location [list $die_right $along]}
      bottom {set location [list $along $die_bottom]}
      top    {set location [list $along $die_top]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge (%s), %.3f um apart" $count $edge $layer $step]
}

# Check that every signal port has a place
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {$missing ne {}} {
  error "floorplan: ports without a place in the pin plan: $missing"
}

# Save checkpoint
report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
