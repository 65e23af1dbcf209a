# xte_tile flow settings

# Synthesis
set synth_top xte_tile
set synth_vt {RVT LVT}
set synth_effort medium
# Bar flops without a scan twin (Q output, set and reset) and latches, so
# that every register can become an SDFH or SDFL after the floorplan.
set synth_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Floorplan
# The die is the outline that RTL freeze fixed, derived in the specification from the TAPS = 11
# netlist at 58% utilization. The floorplan reports its utilization against that target.
set die_size {78.732 78.840}
set floorplan_utilization 0.58
set core_margin 1.08
set site_name asap7sc7p5t
set routing_layers {M2 M6}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pin plan
# All pins sit on the left edge, which the top turns towards the hub. Each
# neighbor band holds its 32 residual inputs beside one 16-bit drain field, and
# the marks, decisions, clock and drain control sit in the middle of the edge.
# Pin shapes are given as {width length}, the layer's wire width across the track and the length into the die.
set pin_margin 2.0
set pin_size {0.024 0.2}
set pin_plan {
  {left M4 {
    scan_in[0] scan_out[0] scan_in[1] scan_out[1]
    feed_res[31:0] drain_coef[15:0]
    feed_res[63:32] drain_coef[31:16]
    cfg_scale[7:0]
    feed_live feed_dec feed_first feed_hold feed_valid
    rst_n clk scan_en
    drain_req drain_index drain_valid
    cfg_scale[15:8]
    drain_coef[47:32] feed_res[95:64]
    drain_coef[63:48] feed_res[127:96]
    scan_out[2] scan_in[2] scan_out[3] scan_in[3]
  }}
}

# Power grid
# The M1 and M2 rails carry most of the drop, so the M5 straps that feed them
# stand at 1.35 um, a quarter of the kit's usual 5.4 um. At placement this
# held the vectorless worst drop to 1.0% (2.7 um gave 1.7%) and left global
# routing at 30% of its tracks.
set pdn_pin_layer M6
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 1.35
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

# Scan
set scan_chains 4
set scan_first_bit 0
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}
set scan_bin_width 4.0
set scan_order_chains {0 1 2 3}
set scan_enable_group 20
set scan_enable_buffers {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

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
set spare_layout grid
set spare_pitch 20.0

# Placement
set place_density 0.70
set output_buffer_cell BUFx4f_ASAP7_75t_R
set place_max_fanout 24

# Clock tree
# The tree is about a quarter of the tile's power, and a BUFx12f takes half as much again as a BUFx8, so only the
# root may be a BUFx12f. Clock wires are estimated on M5, where the tree is routed, instead of the platform's mean
# clock wire, which has nearly three times the resistance. The skew bound keeps the port registers near the mean arrival that the
# port budgets count from.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 25
set cts_max_sink_slew 50

# Timing repair
set setup_margin 10
set hold_margin 5
set routed_hold_margin 3

# Routing
# With the platform's 0.25 derating, global routing ended 2 tracks over the derated capacity on M4, and 0.20 left
# none. Detailed routing finished clean at either value.
set route_clock_layers {M4 M6}
set route_layer_adjustment 0.20
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# Layout checks
# The four chains share the tile's flops evenly (1,118 each at TAPS = 11, 1,190 at 12), so a longer chain means
# a lost or misplaced flop.
set MAX_REGISTER_FANOUT 24
set MAX_SLVT_PERCENT 25
set SCAN_MAX_LENGTH 1200
# The spare clusters stand on a grid of four by four points 19.1 um apart over the 76.6 um core, so no cell
# lies farther than half a pitch each way (19.1 um) from one. The 25 um limits leave about 6 um for the
# legalization of a cluster's cells.
set spare_min_clusters 16
set spare_max_neighbour 25
set spare_reach 25
