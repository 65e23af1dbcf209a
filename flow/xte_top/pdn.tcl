# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Fit the upper straps to the slot grid
# Each slot then holds whole strap periods, so every tile sees the same straps and the notch's
# edges fall between strap pairs.
set m7_pitch [expr {$pitch_x / round($pitch_x / $pdn_m7_pitch)}]
set m8_pitch [expr {$pitch_y / round($pitch_y / $pdn_m8_pitch)}]
set m9_pitch [expr {$pitch_x / round($pitch_x / $pdn_m9_pitch)}]

# Build rails and straps
# Rails follow the rows, which lie in the top's own slots and the tile channels that hold
# buffers. M5 and M6 stop at the tiles, and M7, M8 and M9 cross them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core_grid -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
  -pitch $m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
  -pitch $m9_pitch -offset $pdn_m9_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $pdn_v8_cut_pitch

# Join the tiles' M6 pins to the M7 straps
define_pdn_grid -name tile_grid -macro -cells [$tile_master getName] -voltage_domains CORE \
  -halo $tile_halo
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch

# Join the SRAMs' M4 pins to the M5 straps above them
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
