# xte_top flow settings

# Hardened tile views
# The tile's LEF and Liberty come from its own run. make sets XTE_TILE_VIEWS to the views of its
# build tree, and a script run by hand can point it at another abstract.
if {![info exists corner]} {
  set corner SS
}
if {[info exists ::env(XTE_TILE_VIEWS)]} {
  set tile_views $::env(XTE_TILE_VIEWS)
} else {
  set tile_views build/xte_tile/views
}
set sram_master fakeram_256x64
set macro_lefs [list \
  $::env(FLOW_HOME)/platforms/asap7/lef/$sram_master.lef \
  $tile_views/xte_tile.lef]
set macro_libs [list \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram_master.lib \
  $tile_views/xte_tile_[string tolower $corner].lib]

# Wire estimates
# Placement and repair estimate wires from the extraction rules where the layout tool can. With the platform's single
# signal RC, the 280 um scan routes from the bottom edge to u_tile_6 were cut into 17 um stages.
set estimate_from_rules 1

# Synthesis
# The tile and the SRAMs stay cells of their Liberty views.
set synth_top xte_top
set synth_vt {RVT LVT}
set synth_effort medium
set synth_threads 4
set synth_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set synth_macro_libs $macro_libs

# Floorplan
# The L is a grid of four by four slots of one tile and one channel, less the notch's four
# slots at the top right. RTL freeze fixed the slot pitch from the tile's die plus an 11.5 um
# channel, snapped to the site and row grid, and the floorplan takes the tile's frozen die and
# the pitch as given. The bounding box is four pitches a side and the notch two.
set site_name asap7sc7p5t
set routing_layers {M1 M7}
set channel_max 12.0
set tile_die_size {78.732 78.840}
set slot_pitch {90.180 90.180}
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tile_halo 1.0
# At 1 um of halo, global routing overflowed by one track at the pin edge of u_cap_res1.
set sram_halo 2.0
# Three capture SRAM columns, each 16.72 um wide with its gap, must fit the 90.18 um slot of the
# TAPS = 11 tile. The gap holds the cells and hold buffers in front of the SRAM pins.
set sram_column_gap 13.0

# Tile slots by lane, as {column row}
# Lanes follow the L from the right leg round to the top of the left leg, so that lanes one
# apart sit in neighboring slots except lanes 2 and 3, which lie either side of slot (1,0).
set tile_slots {
  0 {3 1}
  1 {3 0}
  2 {2 0}
  3 {0 0}
  4 {0 1}
  5 {0 2}
  6 {0 3}
  7 {1 3}
}

# Side that each tile's pin edge faces
# Column-0 tiles face column 1 and the tiles of the right leg face the channel between
# columns 2 and 3, except u_tile_2, which faces slot (1,0) beside the hub. u_tile_7 faces the
# capture logic at the notch corner. Both choices put each tile's pins towards the cells that
# drive them.
set tile_facing {
  0 left
  1 left
  2 left
  3 right
  4 right
  5 right
  6 right
  7 right
}

# Capture SRAMs in columns from the notch edge inwards, bottom first
# The SRAMs face east, where the snapshot enters and where most of the cells that they connect
# to are placed.
set capture_pin_side east
set capture_columns {
  {u_cap_res0}
  {u_cap_dec u_cap_res1}
  {u_cap_res2 u_cap_res3}
}

# Kernel SRAMs along the notch's horizontal edge, from the hub side outwards
set kernel_row {u_kern_a u_kern_b}
set kernel_row_gap 5.4

# Pin plan
# Each segment is {region layer ports}. Regions name a slot edge of the grid: notch_vertical is
# the east edge of slot (1,2), notch_horizontal the north edge of slot (2,1), and bottom the
# south edge of slot (1,0). Ports are spread evenly in the listed order, from bottom to top or
# from left to right.
set pin_margin 3.0
set pin_length 0.1
set pin_notch_inset 0.08
set pin_reach_spacing 0.072
set pin_reach_wall 0.05
set pin_plan {
  {notch_vertical M6 {
    snap_data[79:0]
    snap_valid snap_ready snap_last
    snap_data[159:80]
    snap_data[239:160]
    snap_data[319:240]
  }}
  {notch_horizontal M5 {
    kern_ready kern_valid kern_last
    kern_data[63:0]
  }}
  {bottom M5 {
    scan_in[31:28] scan_out[31:28]
    scan_in[27:24] scan_out[27:24]
    scan_in[23:20] scan_out[23:20]
    scan_in[19:16] scan_out[19:16]
    scan_in[15:12] scan_out[15:12]
    s_axi_awaddr s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
    aresetn aclk clk rst_n
    s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
    scan_mode scan_en
    scan_in[35:32] scan_out[35:32]
    scan_in[11:8] scan_out[11:8]
    scan_in[7:4] scan_out[7:4]
    scan_in[3:0] scan_out[3:0]
  }}
}
set pin_sides {
  snap_* notch_vertical
  kern_* notch_horizontal
  s_axi_* bottom
  scan_* bottom
  clk bottom
  aclk bottom
  rst_n bottom
  aresetn bottom
}

# Power grid
# Rails follow the rows, and M5 and M6 straps stop at the tiles. M7 to M9 run over the whole
# L, and the tiles' M6 pins and the SRAMs' M4 pins join them through via stacks. The M7 to M9
# pitches are rounded to fit the slot pitch.
set pdn_pin_layer M9
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 2.7
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_m7_width 0.544
set pdn_m7_spacing 0.48
set pdn_m7_pitch 21.6
set pdn_m7_offset 2.0
set pdn_m8_width 1.6
set pdn_m8_spacing 1.6
set pdn_m8_pitch 10.8
set pdn_m8_offset 2.0
set pdn_m9_width 1.6
set pdn_m9_spacing 1.6
set pdn_m9_pitch 10.8
set pdn_m9_offset 2.0
# The kit's default via arrays break V6 spacing above the tile grid and the wire rules
# between M8 and M9, so these connections get a fixed cut pitch.
set pdn_v6_cut_pitch 0.078
set pdn_v8_cut_pitch 0.114
# Resistance of M8 and M9 from the extraction rules, which the platform leaves at zero
set pdn_m8_resistance 8.4e-3
set pdn_m9_resistance 8.9e-3

# Scan
# The tiles' chains 0 to 31 are wired in the RTL. The top's own clk flops fill chains 32 to 34
# and its aclk flops chain 35. The reset synchronizers' flops stay plain and out of every chain.
set scan_chains 36
set scan_clk_chains {32 33 34}
set scan_aclk_chain 35
set scan_aclk_port aclk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {*stage_first* *stage_second*}
set scan_bin_width 6.0
set scan_order_chains {32 33 34 35}
set scan_enable_group 20
set scan_enable_buffers {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Only the groups of loads are built and kept. The trunk to them spans the L, and repair buffers it for slew.
set scan_enable_levels 1
# A group of loads spans at most this half perimeter, in microns. Release 1.2's first routed top had groups that
# reached from a tile's pin to flops far off, and missed the transition limit by 75 ps at the slow corner.
set scan_enable_span 60

# Spare cells
# The kit has no 2:1 mux, so the cluster's mux is an AO22, which takes one of the
# cluster's inverters on its select.
set spare_cluster {
  {flop SDFHx1_ASAP7_75t_R 2} {inv INVx1_ASAP7_75t_R 2} {nand2 NAND2xp5_ASAP7_75t_R 2}
  {nor2 NOR2xp33_ASAP7_75t_R 2} {aoi21 AOI21xp5_ASAP7_75t_R 1} {aoi22 AOI22xp5_ASAP7_75t_R 1}
  {mux AO22x1_ASAP7_75t_R 1} {buf BUFx4_ASAP7_75t_R 1}
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
# The top's own logic lies in bands along the tiles. Bins of 28 um with 8 cells or more each
# get a cluster at their centre of gravity, 58 clusters at most 37 um from their nearest
# neighbour. Bins of 30 um with 10 cells left the hub's feed registers near the tiles' pins
# 67 um from the next cluster, and bins of 25 um with 5 cells gave 81 clusters.
set spare_layout bins
set spare_bin 28.0
set spare_bin_cells 8

# Placement
# The top's constraints set no fanout limit, so the flow sets none either.
set place_density 0.55
set port_buffer_cell BUFx2_ASAP7_75t_R
# The scan_mode buffer is kept from repair, and its net spans the core's height to gates at both ends. With
# BUFx2, the gates saw up to 189 ps at SS, against the 160 ps limit, 171 ps of it at the near ones.
set scan_mode_buffer_cell BUFx4f_ASAP7_75t_R

# Repair
# Without a sign-off aim, repair still sharpens the edges of nets into or over the tiles against coupling from
# switching neighbours, which no limit of the constraints or of sign-off asks for. On global routes that took
# 4,130 buffers in 4,038 nets, so those cures are turned off.
set noise_cures 0
# The cures also cut long wires, so the limit on wire length is set here instead, at the length that the clock
# tree's repair takes for these cells and layers.
set max_wire_length 180
# Repair keeps 10% of each slew limit in hand, because the routed top read 82 slews over their limit where the
# global routes read none, most of them on nets that tile outputs drive.
set repair_slew_margin 10

# Clock tree
# The SRAMs and the aclk delay chain are handled in flow/xte_top/cts.tcl. sram_clock_lead sets
# how far ahead of the clk registers' mean each SRAM is clocked, within sram_clock_reach of its
# clock pin.
# The tree takes buffers only, because the aclk trunk copies the clk path cell by cell.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew 30
set aclk_delay_cell BUFx4_ASAP7_75t_R
set aclk_delay_max 40
set sram_clock_cell BUFx6f_ASAP7_75t_L
set sram_clock_lead 50
set sram_clock_reach 60

# Cell choice in repair
# Larger and LVT scan flops take up to twice the clock pin power of SDFHx1 RVT, so repair may not choose them.
set layout_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}

# Timing repair
set setup_margin 10
set hold_margin 10
set route_hold_margin 3
set routed_hold_margin 3
set input_delay_ports {snap_valid snap_last snap_data[*] kern_ready s_axi_*}
set input_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set input_delay_margin 17

# Routing
# Signals may use M1 to M7, and over the tiles only M7, which their abstracts leave free. The top's
# rows hold far fewer cells than the tile's, so global routing holds back less of each layer.
set route_clock_layers {M4 M7}
# Signal wires start on M2, as in the tile. On M1 the router joined pins with short stubs that overlap
# lengthwise, and where one widens a cell's M1 around its V0 the deck's V0.M1.AUX.3 fails (33 places).
# Placement and the clock tree keep M1 in their layer range, so their estimates stay as they were.
set signal_route_layers {M2 M7}
set route_layer_adjustment 0.15
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# Layout checks
# The top needs 30 spare clusters or more, each at most 45 um from its nearest neighbour, and every own cell
# within 45 um of one, so that a register's output reaches a spare buffer within 45 um. A cluster serves a
# region where one of the region's registers lies within 15 um of its centre, about half a spare bin, so that
# it stands among them, and every region needs two.
set spare_min_clusters 30
set spare_max_neighbour 45
set spare_reach 45
set spare_regions {
  registers {u_regs.*}
  hub {u_hub.* u_control.*}
  kernel {u_kernel.*}
  capture {u_capture.*}
  feeder_drain {u_feeder.* u_drain.*}
}
set spare_region_reach 15
