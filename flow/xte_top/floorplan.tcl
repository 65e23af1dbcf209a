# Top floorplan

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the tile master
set tile_inst [$block findInst u_tile_0]
if {$tile_inst eq "NULL"} {
  error "floorplan: no instance u_tile_0"
}
set tile_master [$tile_inst getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# Find the tile's pin edge
set pin_x_sum 0
set pin_count 0
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    incr pin_x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_count
  }
}
if {$pin_count == 0} {
  error "floorplan: the tile abstract has no signal pins"
}
if {$pin_x_sum / $pin_count < [$tile_master getWidth] / 2} {
  set tile_pin_edge left
} else {
  set tile_pin_edge right
}
puts [format "floorplan: tile %s is %.3f x %.3f um with %d pins on its %s edge" \
  [$tile_master getName] $tile_width $tile_height $pin_count $tile_pin_edge]

# Check the tile against its frozen die
# The slot pitch holds the tile's frozen die and a channel, so a tile of another size would break the
# channels or overlap its neighbors.
foreach size [list $tile_width $tile_height] frozen $tile_die_size {
  if {abs($size - $frozen) > 1e-6} {
    error [format "floorplan: tile abstract is %.3f x %.3f um, the frozen die is %.3f x %.3f um" \
      $tile_width $tile_height {*}$tile_die_size]
  }
}

# Take the frozen slot pitch and the outline
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign $slot_pitch pitch_x pitch_y
set die_width [expr {4 * $pitch_x}]
set die_height [expr {4 * $pitch_y}]
set notch_x [expr {2 * $pitch_x}]
set notch_y [expr {2 * $pitch_y}]
puts [format "floorplan: slot pitch %.3f x %.3f um, channels %.3f and %.3f um" \
  $pitch_x $pitch_y [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]
puts [format "floorplan: L outline %.3f x %.3f um, notch %.3f x %.3f um at the top right" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

# Return a slot corner in microns
proc slot_x {column} {
  return [expr {$column * $::pitch_x}]
}
proc slot_y {row} {
  return [expr {$row * $::pitch_y}]
}

# Make the L die and its core
# The core keeps a margin of whole row pairs inside every edge, so that the rails of the outer rows, their via
# stacks and the cells' own rails end inside the outline.
set die_polygon [list \
  0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set low $core_margin
set core_polygon [list \
  $low $low [expr {$die_width - $low}] $low [expr {$die_width - $low}] [expr {$notch_y - $low}] \
  [expr {$notch_x - $low}] [expr {$notch_y - $low}] [expr {$notch_x - $low}] [expr {$die_height - $low}] \
  $low [expr {$die_height - $low}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $routing_layers -]

# Report what the database took for the outline
# OpenROAD returns the points as a vector object, the router's database as a Tcl list.
set die_points [[$block getDieAreaPolygon] getPoints]
if {![catch {$die_points size} size]} {
  set vector $die_points
  set die_points {}
  for {set i 0} {$i < $size} {incr i} {
    lappend die_points [list [[$vector get $i] getX] [[$vector get $i] getY]]
  }
}
set outline {}
foreach point $die_points {
  lassign $point x y
  lappend outline [format "(%.3f %.3f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "floorplan: die polygon [join $outline { }]"
if {[llength $outline] != 6} {
  error "floorplan: the database did not keep the L outline"
}

# Place the tiles and SRAMs
source flow/xte_top/macros.tcl

# Cut rows around the SRAMs and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Build the power grid
source flow/xte_top/pdn.tcl

# Place the pins
source flow/xte_top/pins.tcl

# Save checkpoint
report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
