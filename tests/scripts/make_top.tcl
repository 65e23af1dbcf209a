# Layout check top inputs

set out $::env(CHECKS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef

# Write a small top with two SRAMs and two chains
set verilog [open $out/top.v w]
puts $verilog {module top (clk, aclk, scan_en, snap_data, kern_data, s_axi_rdata, scan_in, scan_out);
  input clk, aclk, scan_en, snap_data;
  output kern_data, s_axi_rdata;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, q1, q2;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(snap_data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(a1));
  BUFx2_ASAP7_75t_R u_so0 (.A(a1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R u_kern (.A(q1), .Y(kern_data));
  SDFHx1_ASAP7_75t_R g0 (.CLK(aclk), .D(a1), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  BUFx2_ASAP7_75t_R u_so1 (.A(q2), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_rdata (.A(q2), .Y(s_axi_rdata));
  fakeram_256x64 u_ram0 (.clk(clk), .ce_in(a0), .we_in(a0), .addr_in(), .wd_in(), .rd_out());
  fakeram_256x64 u_ram1 (.clk(clk), .ce_in(a1), .we_in(a1), .addr_in(), .wd_in(), .rd_out());
endmodule}
close $verilog
read_verilog $out/top.v
link_design top
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Floorplan an 80 x 100 um box, later cut to an L
initialize_floorplan -die_area {0 0 80 100} -core_area {1.08 1.08 78.9 98.9} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Place the SRAMs with their pins facing left
foreach {name x} {u_ram0 20 u_ram1 40} {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 2]
  $inst setPlacementStatus FIRM
}

# Place the cells left of the SRAMs
set x 5.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 5.13]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 1.62}]
}

# Place the pins on their edges
proc pin {block name layer x1 y1 x2 y2} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  $bpin setPlacementStatus PLACED
}
pin $block snap_data M4 39.9 70 40 70.024
pin $block kern_data M5 60 49.9 60.024 50
set x 5
foreach name {clk aclk scan_en s_axi_rdata scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
  pin $block $name M5 $x 0 [expr {$x + 0.024}] 0.1
  set x [expr {$x + 2}]
}

# Write the good layout and the bad ones
proc write_l {block path} {
  write_def $path.box
  set input [open $path.box]
  set text [read $input]
  close $input
  regsub {DIEAREA[^;]*;} $text "DIEAREA ( 0 0 ) ( 80000 0 ) ( 80000 50000 ) ( 40000 50000 ) ( 40000 100000 ) ( 0 100000 ) ;" text
  set output [open $path w]
  puts -nonewline $output $text
  close $output
  file delete $path.box
}
write_l $block $out/top_placed.def

pin $block kern_data M5 20 99.9 20.024 100
[$block findInst u_ram1] setPlacementStatus PLACED
[$block findInst u_ram1] setOrient MY
[[$block findInst f1] findITerm CLK] disconnect
[[$block findInst f1] findITerm CLK] connect [[$block findBTerm aclk] getNet]
[$block findInst u_ram1] setLocation [ord::microns_to_dbu 52] [ord::microns_to_dbu 2]
write_l $block $out/top_bad.def
puts "top inputs written to $out"
