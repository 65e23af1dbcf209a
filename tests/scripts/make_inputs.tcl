# Layout check test inputs

set out $::env(CHECKS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${library}_1x_220121a.lef
}

# Write a small scanned tile netlist
#
# Two chains of eight scan flops, chain 1 with an inverter between two
# flops, and flop c0_0 with exactly 23 functional loads plus its scan load.
set verilog [open $out/tile.v w]
puts $verilog "module tile (clk, scan_en, feed_in, scan_in, scan_out, drain_out);"
puts $verilog "  input clk, scan_en;"
puts $verilog "  input \[15:0\] feed_in;"
puts $verilog "  input \[1:0\] scan_in;"
puts $verilog "  output \[1:0\] scan_out;"
puts $verilog "  output \[38:0\] drain_out;"
puts $verilog "  wire se;"
puts $verilog "  BUFx2_ASAP7_75t_R u_se (.A(scan_en), .Y(se));"
set output 0
for {set chain 0} {$chain < 2} {incr chain} {
  set previous "scan_in\[$chain\]"
  for {set i 0} {$i < 8} {incr i} {
    set name c${chain}_$i
    set data [expr {$chain * 8 + $i}]
    puts $verilog "  wire ${name}_q, ${name}_d;"
    puts $verilog "  NAND2xp5_ASAP7_75t_R ${name}_g (.A(feed_in\[$data\]), .B(feed_in\[[expr {($data + 1) % 16}]\]), .Y(${name}_d));"
    puts $verilog "  SDFHx1_ASAP7_75t_R $name (.CLK(clk), .D(${name}_d), .SE(se), .SI($previous), .QN(${name}_q));"
    if {$chain == 1 && $i == 3} {
      puts $verilog "  wire ${name}_n;"
      puts $verilog "  INVx1_ASAP7_75t_R ${name}_i (.A(${name}_q), .Y(${name}_n));"
      set previous ${name}_n
    } else {
      set previous ${name}_q
    }
  }
  puts $verilog "  BUFx2_ASAP7_75t_R u_so$chain (.A($previous), .Y(scan_out\[$chain\]));"
}
for {set load 0} {$load < 23} {incr load} {
  puts $verilog "  INVx1_ASAP7_75t_SL u_load$load (.A(c0_0_q), .Y(drain_out\[$load\]));"
}
for {set bit 23} {$bit < 39} {incr bit} {
  puts $verilog "  AND2x2_ASAP7_75t_R u_and$bit (.A(c1_[expr {$bit % 7 + 1}]_q), .B(c0_[expr {$bit % 7 + 1}]_q), .Y(drain_out\[$bit\]));"
}
# Add a buffer chain for area
puts $verilog "  wire \[120:0\] pad;"
puts $verilog "  assign pad\[0\] = feed_in\[0\];"
for {set i 0} {$i < 120} {incr i} {
  puts $verilog "  BUFx24_ASAP7_75t_R u_pad$i (.A(pad\[$i\]), .Y(pad\[[expr {$i + 1}]\]));"
}
puts $verilog "endmodule"
close $verilog

read_verilog $out/tile.v
link_design tile
set block [ord::get_db_block]

# Floorplan with every pin on the left edge
initialize_floorplan -utilization 58 -core_space 8.1 -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.2 \
  -exclude right:* -exclude top:* -exclude bottom:*
write_def $out/tile_floorplan.def

# Place cells row by row
set rows [$block getRows]
set row_index 0
set row [lindex $rows 0]
set x [[$row getBBox] xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$x + [$master getWidth] > [[$row getBBox] xMax]} {
    incr row_index
    set row [lindex $rows $row_index]
    set x [[$row getBBox] xMin]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [$master getWidth]}]
}
write_def $out/tile_placed.def

# Move one pin to the right edge
set pin [$block findBTerm drain_out\[5\]]
foreach bpin [$pin getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [expr {$width - 100}] 20000 $width 20024
$bpin setPlacementStatus PLACED
write_def $out/tile_bad_pin_side.def

# Put the same pin on M7 at the left edge
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M7] 0 20000 100 20024
$bpin setPlacementStatus PLACED
write_def $out/tile_bad_layer.def
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 20000 100 20024
$bpin setPlacementStatus PLACED

# Take flop c1_5 off its chain
set flop [$block findInst c1_5]
set scan_pin [$flop findITerm SI]
set old_net [$scan_pin getNet]
$scan_pin disconnect
$scan_pin connect [[$block findBTerm scan_in\[1\]] getNet]
write_def $out/tile_bad_chain.def
$scan_pin disconnect
$scan_pin connect $old_net

# Add a load to flop c0_0
set extra [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] u_extra]
[$extra findITerm A] connect [[[$block findInst c0_0] findITerm QN] getNet]
set first_row [[lindex $rows 0] getBBox]
$extra setLocation [$first_row xMin] [$first_row yMin]
$extra setPlacementStatus PLACED
write_def $out/tile_bad_fanout.def
puts "tile inputs written to $out"
