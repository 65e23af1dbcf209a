# Top macro placement

# Place the tiles, each with its pin edge towards its channel
dict for {lane slot} $tile_slots {
  lassign $slot column row
  set inst [$block findInst u_tile_$lane]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_tile_$lane"
  }
  set facing [dict get $tile_facing $lane]
  set orientation [expr {$facing eq $tile_pin_edge ? "R0" : "MY"}]
  set x [expr {[slot_x $column] + ($pitch_x - $tile_width) / 2}]
  set y [expr {[slot_y $row] + ($pitch_y - $tile_height) / 2}]
  place_macro -macro_name u_tile_$lane -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: u_tile_%d in slot (%d,%d) at (%.3f %.3f) %s, pins facing %s" $lane $column $row \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient] $facing]
}

# Check the channels between neighboring tiles
set widest 0
dict for {lane slot} $tile_slots {
  lassign $slot column row
  set own [[$block findInst u_tile_$lane] getBBox]
  dict for {other other_slot} $tile_slots {
    lassign $other_slot other_column other_row
    set box [[$block findInst u_tile_$other] getBBox]
    if {$other_row == $row && $other_column == $column + 1} {
      set widest [expr {max($widest, [$box xMin] - [$own xMax])}]
    } elseif {$other_column == $column && $other_row == $row + 1} {
      set widest [expr {max($widest, [$box yMin] - [$own yMax])}]
    }
  }
}
puts [format "floorplan: widest channel between tiles %.3f um" [ord::dbu_to_microns $widest]]
if {[ord::dbu_to_microns $widest] > $channel_max} {
  error "floorplan: a channel between tiles is wider than $channel_max um"
}

# Remove the rows from the tile slots
# The cut reaches the edges of each tile's slot, so rows remain only in the top's own slots
# (1,0), (1,1), (1,2) and (2,1).
cut_rows -halo_width_x [expr {($pitch_x - $tile_width) / 2}] -halo_width_y [expr {($pitch_y - $tile_height) / 2}]

# Drop the row along the notch's horizontal edge
# Its upper rail would lie on the die edge, where the grid trims it away from the row's taps.
set notch_y_dbu [ord::microns_to_dbu $notch_y]
set notch_x_dbu [ord::microns_to_dbu $notch_x]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == $notch_y_dbu && [$box xMax] > $notch_x_dbu} {
    odb::dbRow_destroy $row
  }
}

# Give rows to each channel that a tile's pins face across to another tile
# Repair can then buffer the long nets at those pins. A soft blockage keeps global placement
# from filling the channel with logic.
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo_dbu [ord::microns_to_dbu $tile_halo]
set channels {}
dict for {lane slot} $tile_slots {
  lassign $slot column row
  set step [expr {[dict get $tile_facing $lane] eq "left" ? -1 : 1}]
  set neighbor_lane ""
  dict for {other other_slot} $tile_slots {
    if {$other_slot eq [list [expr {$column + $step}] $row]} {
      set neighbor_lane $other
    }
  }
  if {$neighbor_lane eq ""} {
    continue
  }
  set own [[$block findInst u_tile_$lane] getBBox]
  set other [[$block findInst u_tile_$neighbor_lane] getBBox]
  set x1 [expr {min([$own xMax], [$other xMax]) + $halo_dbu}]
  set x2 [expr {max([$own xMin], [$other xMin]) - $halo_dbu}]
  set y1 [expr {max([$own yMin], [$other yMin])}]
  set y2 [expr {min([$own yMax], [$other yMax])}]
  dict set channels [lsort [list $lane $neighbor_lane]] [list $x1 $y1 $x2 $y2]
}
dict for {pair box} $channels {
  lassign $box x1 y1 x2 y2
  set x1 [expr {int(ceil(double($x1) / $site_dbu)) * $site_dbu}]
  set sites [expr {($x2 - $x1) / $site_dbu}]
  set first [expr {int(ceil(double($y1) / $row_dbu))}]
  set last [expr {$y2 / $row_dbu - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block CHANNEL_ROW_[join $pair _]_$index $site $x1 [expr {$index * $row_dbu}] \
      $orientation HORIZONTAL $sites $site_dbu
  }
  create_blockage -soft -region [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns [expr {$first * $row_dbu}]] \
    [ord::dbu_to_microns [expr {$x1 + $sites * $site_dbu}]] [ord::dbu_to_microns [expr {($last + 1) * $row_dbu}]]]
  puts [format "floorplan: %d rows of %d sites in the channel between u_tile_%s" \
    [expr {$last - $first + 1}] $sites [join $pair " and u_tile_"]]
}

# Find an SRAM by its wrapper instance
proc find_sram {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [regexp "^[set wrapper]\\W+u_ram\$" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM inside $wrapper"
}

# Place one SRAM with its pins to the given side
# The SRAM's pins lie on its left edge, so it is mirrored to face east.
proc place_sram {wrapper x y side} {
  set inst [find_sram $wrapper]
  set orientation [expr {$side eq "west" ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at (%.3f %.3f) %s, pins facing %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient] $side]
}

set sram [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Place the capture SRAMs in columns along the notch's vertical edge
# Facing east, the first column leaves a gap at the notch for the logic at its pins. Facing
# west, it is flush with the notch, so no row piece too short for a tap is left behind it.
set stack_height [expr {2 * $sram_height + 2 * $sram_halo}]
set stack_bottom [expr {[slot_y 2] + floor(($pitch_y - $stack_height) / 2 / $row_height) * $row_height}]
if {$capture_pin_side eq "east"} {
  set x [expr {$notch_x - $sram_column_gap - $sram_width}]
} else {
  set x [expr {$notch_x - $sram_width}]
}
foreach column $capture_columns {
  set y $stack_bottom
  foreach wrapper $column {
    place_sram $wrapper $x $y $capture_pin_side
    set y [expr {$y + $sram_height + 2 * $sram_halo}]
  }
  set x [expr {$x - $sram_column_gap - $sram_width}]
}
if {$x + $sram_column_gap + $sram_width < [slot_x 1]} {
  error "floorplan: the capture SRAM columns do not fit in slot (1,2)"
}

# Place the kernel SRAMs along the notch's horizontal edge
# They stand kernel_row_gap below the edge, so that the wires to the kern_* pins above them
# have a channel of their own. place_macro rounds an SRAM onto the M4 tracks, which can lift
# it, so the row is set down onto the nearest track below.
set m4_step [ord::dbu_to_microns [lindex [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridPatternY 0] 2]]
set x [expr {[slot_x 2] + $sram_column_gap}]
set y [expr {floor(($notch_y - $kernel_row_gap - $sram_height) / $m4_step) * $m4_step}]
foreach wrapper $kernel_row {
  place_sram $wrapper $x $y west
  set x [expr {$x + $sram_width + $sram_column_gap}]
}
