// Seward-XTE top level

module xte_top
  import xte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   aclk,
  input  logic                   aresetn,
  input  logic                   snap_valid,
  input  logic                   snap_last,
  input  logic [SNAP_W-1:0]      snap_data,
  output logic                   snap_ready,
  output logic                   kern_valid,
  output logic                   kern_last,
  output logic [WORD_W-1:0]      kern_data,
  input  logic                   kern_ready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic axi_rst_n;

  xte_reset_sync u_core_reset_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  xte_reset_sync u_axi_reset_sync (
    .clk       (aclk),
    .scan_mode (scan_mode),
    .rst_in_n  (aresetn),
    .rst_out_n (axi_rst_n)
  );

  // Tile resets, one register per tile
  logic [LANES-1:0] tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= {LANES{core_rst_n}};
  end

  // Register file and handoff
  logic                   start_taken;
  logic                   resend_taken;
  logic                   resend_pending;
  logic                   stream_stalled;
  logic                   continuous;
  logic [SCALE_W-1:0]     scale;
  logic [MU_W-1:0]        mu;
  logic                   readback_pending;
  logic [SRAM_ADDR_W-1:0] readback_word;
  logic                   readback_high;
  logic                   readback_valid;
  logic [31:0]            readback_data;
  logic                   busy;
  logic                   set_valid;
  logic [7:0]             ignored_starts;
  logic [7:0]             dropped_snapshots;
  logic [7:0]             sets_completed;

  xte_regs u_regs (
    .aclk              (aclk),
    .axi_rst_n         (axi_rst_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .start_taken       (start_taken),
    .resend_taken      (resend_taken),
    .continuous        (continuous),
    .scale             (scale),
    .mu                (mu),
    .readback_pending  (readback_pending),
    .readback_word     (readback_word),
    .readback_high     (readback_high),
    .readback_valid    (readback_valid),
    .readback_data     (readback_data),
    .busy              (busy),
    .set_valid         (set_valid),
    .resend_pending    (resend_pending),
    .stream_stalled    (stream_stalled),
    .ignored_starts    (ignored_starts),
    .dropped_snapshots (dropped_snapshots),
    .sets_completed    (sets_completed)
  );

  // Snapshot sequencer
  logic               start_accepted;
  logic               capture_active;
  logic               capture_done;
  logic               capture_drop;
  logic               capture_restart;
  logic               capture_start;
  logic               feeder_idle;
  logic               feeder_reading;
  logic               last_read;
  logic               feed_start;
  logic               activate;
  logic               swap;
  logic [SCALE_W-1:0] active_scale;
  logic [MU_W-1:0]    active_mu;

  xte_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_taken       (start_taken),
    .start_accepted    (start_accepted),
    .continuous        (continuous),
    .scale             (scale),
    .mu                (mu),
    .capture_active    (capture_active),
    .capture_done      (capture_done),
    .capture_drop      (capture_drop),
    .capture_restart   (capture_restart),
    .capture_start     (capture_start),
    .feeder_idle       (feeder_idle),
    .feeder_reading    (feeder_reading),
    .last_read         (last_read),
    .feed_start        (feed_start),
    .activate          (activate),
    .swap              (swap),
    .active_scale      (active_scale),
    .active_mu         (active_mu),
    .busy              (busy),
    .ignored_starts    (ignored_starts),
    .dropped_snapshots (dropped_snapshots),
    .sets_completed    (sets_completed)
  );

  // Capture
  logic                           write_enable;
  logic [SRAM_ADDR_W-1:0]         write_address;
  logic [WORD_W-1:0]              write_decisions;
  logic [LANES/2-1:0][WORD_W-1:0] write_residuals;

  xte_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .snap_valid      (snap_valid),
    .snap_last       (snap_last),
    .snap_data       (snap_data),
    .snap_ready      (snap_ready),
    .capture_start   (capture_start),
    .continuous      (continuous),
    .capture_active  (capture_active),
    .capture_done    (capture_done),
    .capture_drop    (capture_drop),
    .capture_restart (capture_restart),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_decisions (write_decisions),
    .write_residuals (write_residuals)
  );

  // Feeder
  logic                           hold_free;
  logic                           hold_issue;
  logic                           hold_flush;
  logic                           decision_read;
  logic [SRAM_ADDR_W-1:0]         decision_address;
  logic                           residual_read;
  logic [SRAM_ADDR_W-1:0]         residual_address;
  logic [WORD_W-1:0]              decision_data;
  logic [LANES/2-1:0][WORD_W-1:0] residual_data;
  logic                           beat_valid;
  logic                           beat_first;
  logic                           beat_hold;
  logic [SYMBOLS-1:0]             beat_live;
  logic [WORD_W-1:0]              beat_decisions;
  logic [LANES/2-1:0][WORD_W-1:0] beat_residuals;

  xte_feeder u_feeder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_start       (feed_start),
    .feeder_idle      (feeder_idle),
    .feeder_reading   (feeder_reading),
    .last_read        (last_read),
    .hold_free        (hold_free),
    .hold_issue       (hold_issue),
    .hold_flush       (hold_flush),
    .decision_read    (decision_read),
    .decision_address (decision_address),
    .residual_read    (residual_read),
    .residual_address (residual_address),
    .decision_data    (decision_data),
    .residual_data    (residual_data),
    .out_valid        (beat_valid),
    .out_first        (beat_first),
    .out_hold         (beat_hold),
    .out_live         (beat_live),
    .out_decisions    (beat_decisions),
    .out_residuals    (beat_residuals)
  );

  // Capture SRAM ports, owned by the capture while it runs
  logic                   cap_dec_ce;
  logic                   cap_dec_we;
  logic [SRAM_ADDR_W-1:0] cap_dec_addr;
  logic                   cap_res_ce;
  logic                   cap_res_we;
  logic [SRAM_ADDR_W-1:0] cap_res_addr;

  assign cap_dec_ce = capture_active ? write_enable : decision_read;
  assign cap_dec_we = capture_active & write_enable;
  assign cap_dec_addr = capture_active ? write_address : decision_address;
  assign cap_res_ce = capture_active ? write_enable : residual_read;
  assign cap_res_we = capture_active & write_enable;
  assign cap_res_addr = capture_active ? write_address : residual_address;

  // Capture SRAMs
  xte_sram u_cap_dec (
    .clk     (clk),
    .ce_in   (cap_dec_ce),
    .we_in   (cap_dec_we),
    .addr_in (cap_dec_addr),
    .wd_in   (write_decisions),
    .rd_out  (decision_data)
  );

  xte_sram u_cap_res0 (
    .clk     (clk),
    .ce_in   (cap_res_ce),
    .we_in   (cap_res_we),
    .addr_in (cap_res_addr),
    .wd_in   (write_residuals[0]),
    .rd_out  (residual_data[0])
  );

  xte_sram u_cap_res1 (
    .clk     (clk),
    .ce_in   (cap_res_ce),
    .we_in   (cap_res_we),
    .addr_in (cap_res_addr),
    .wd_in   (write_residuals[1]),
    .rd_out  (residual_data[1])
  );

  xte_sram u_cap_res2 (
    .clk     (clk),
    .ce_in   (cap_res_ce),
    .we_in   (cap_res_we),
    .addr_in (cap_res_addr),
    .wd_in   (write_residuals[2]),
    .rd_out  (residual_data[2])
  );

  xte_sram u_cap_res3 (
    .clk     (clk),
    .ce_in   (cap_res_ce),
    .we_in   (cap_res_we),
    .addr_in (cap_res_addr),
    .wd_in   (write_residuals[3]),
    .rd_out  (residual_data[3])
  );

  // Feed hub
  logic [LANES-1:0]                     feed_valid;
  logic [LANES-1:0]                     feed_first;
  logic [LANES-1:0]                     feed_hold;
  logic [LANES-1:0][CODE_W*SYMBOLS-1:0] feed_dec;
  logic [LANES-1:0][SYMBOLS-1:0]        feed_live;
  logic [LANES-1:0][FEED_RES_W-1:0]     feed_res;

  xte_hub u_hub (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_hold      (beat_hold),
    .beat_live      (beat_live),
    .beat_decisions (beat_decisions),
    .beat_residuals (beat_residuals),
    .feed_valid     (feed_valid),
    .feed_first     (feed_first),
    .feed_hold      (feed_hold),
    .feed_dec       (feed_dec),
    .feed_live      (feed_live),
    .feed_res       (feed_res)
  );

  // Drain
  logic [LANES-1:0]                   drain_req;
  logic [LANES-1:0][TILE_INDEX_W-1:0] drain_index;
  logic [LANES-1:0][SCALE_W-1:0]      cfg_scale;
  logic [LANES-1:0]                   drain_valid;
  logic [LANES-1:0][WORD_W-1:0]       drain_coef;
  logic                               issue_valid;
  logic [SRAM_ADDR_W-1:0]             issue_word;
  logic                               issue_last;
  logic                               coef_valid;
  logic [WORD_W-1:0]                  coef_data;

  xte_drain u_drain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hold_issue   (hold_issue),
    .hold_flush   (hold_flush),
    .hold_free    (hold_free),
    .swap         (swap),
    .activate     (activate),
    .active_scale (active_scale),
    .drain_req    (drain_req),
    .drain_index  (drain_index),
    .cfg_scale    (cfg_scale),
    .drain_valid  (drain_valid),
    .drain_coef   (drain_coef),
    .issue_valid  (issue_valid),
    .issue_word   (issue_word),
    .issue_last   (issue_last),
    .coef_valid   (coef_valid),
    .coef_data    (coef_data)
  );

  // Kernel updater, SRAM roles and stream
  logic                   kern_a_ce;
  logic                   kern_a_we;
  logic [SRAM_ADDR_W-1:0] kern_a_addr;
  logic [WORD_W-1:0]      kern_a_rd;
  logic                   kern_b_ce;
  logic                   kern_b_we;
  logic [SRAM_ADDR_W-1:0] kern_b_addr;
  logic [WORD_W-1:0]      kern_b_rd;
  logic [WORD_W-1:0]      kern_wd;

  xte_kernel u_kernel (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_word       (issue_word),
    .issue_last       (issue_last),
    .coef_valid       (coef_valid),
    .coef_data        (coef_data),
    .active_mu        (active_mu),
    .swap             (swap),
    .set_valid        (set_valid),
    .hold_issue       (hold_issue),
    .hold_flush       (hold_flush),
    .activate         (activate),
    .resend_taken     (resend_taken),
    .resend_pending   (resend_pending),
    .readback_pending (readback_pending),
    .readback_word    (readback_word),
    .readback_high    (readback_high),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .start_accepted   (start_accepted),
    .stream_stalled   (stream_stalled),
    .kern_ready       (kern_ready),
    .kern_valid       (kern_valid),
    .kern_last        (kern_last),
    .kern_data        (kern_data),
    .kern_a_ce        (kern_a_ce),
    .kern_a_we        (kern_a_we),
    .kern_a_addr      (kern_a_addr),
    .kern_a_rd        (kern_a_rd),
    .kern_b_ce        (kern_b_ce),
    .kern_b_we        (kern_b_we),
    .kern_b_addr      (kern_b_addr),
    .kern_b_rd        (kern_b_rd),
    .kern_wd          (kern_wd)
  );

  // Kernel SRAMs
  xte_sram u_kern_a (
    .clk     (clk),
    .ce_in   (kern_a_ce),
    .we_in   (kern_a_we),
    .addr_in (kern_a_addr),
    .wd_in   (kern_wd),
    .rd_out  (kern_a_rd)
  );

  xte_sram u_kern_b (
    .clk     (clk),
    .ce_in   (kern_b_ce),
    .we_in   (kern_b_we),
    .addr_in (kern_b_addr),
    .wd_in   (kern_wd),
    .rd_out  (kern_b_rd)
  );

  // Lane tiles
  xte_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .feed_valid  (feed_valid[0]),
    .feed_first  (feed_first[0]),
    .feed_hold   (feed_hold[0]),
    .feed_dec    (feed_dec[0]),
    .feed_live   (feed_live[0]),
    .feed_res    (feed_res[0]),
    .drain_req   (drain_req[0]),
    .drain_index (drain_index[0]),
    .cfg_scale   (cfg_scale[0]),
    .drain_valid (drain_valid[0]),
    .drain_coef  (drain_coef[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS])
  );

  xte_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .feed_valid  (feed_valid[1]),
    .feed_first  (feed_first[1]),
    .feed_hold   (feed_hold[1]),
    .feed_dec    (feed_dec[1]),
    .feed_live   (feed_live[1]),
    .feed_res    (feed_res[1]),
    .drain_req   (drain_req[1]),
    .drain_index (drain_index[1]),
    .cfg_scale   (cfg_scale[1]),
    .drain_valid (drain_valid[1]),
    .drain_coef  (drain_coef[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS])
  );

  xte_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .feed_valid  (feed_valid[2]),
    .feed_first  (feed_first[2]),
    .feed_hold   (feed_hold[2]),
    .feed_dec    (feed_dec[2]),
    .feed_live   (feed_live[2]),
    .feed_res    (feed_res[2]),
    .drain_req   (drain_req[2]),
    .drain_index (drain_index[2]),
    .cfg_scale   (cfg_scale[2]),
    .drain_valid (drain_valid[2]),
    .drain_coef  (drain_coef[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS])
  );

  xte_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .feed_valid  (feed_valid[3]),
    .feed_first  (feed_first[3]),
    .feed_hold   (feed_hold[3]),
    .feed_dec    (feed_dec[3]),
    .feed_live   (feed_live[3]),
    .feed_res    (feed_res[3]),
    .drain_req   (drain_req[3]),
    .drain_index (drain_index[3]),
    .cfg_scale   (cfg_scale[3]),
    .drain_valid (drain_valid[3]),
    .drain_coef  (drain_coef[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS])
  );

  xte_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .feed_valid  (feed_valid[4]),
    .feed_first  (feed_first[4]),
    .feed_hold   (feed_hold[4]),
    .feed_dec    (feed_dec[4]),
    .feed_live   (feed_live[4]),
    .feed_res    (feed_res[4]),
    .drain_req   (drain_req[4]),
    .drain_index (drain_index[4]),
    .cfg_scale   (cfg_scale[4]),
    .drain_valid (drain_valid[4]),
    .drain_coef  (drain_coef[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS])
  );

  xte_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .feed_valid  (feed_valid[5]),
    .feed_first  (feed_first[5]),
    .feed_hold   (feed_hold[5]),
    .feed_dec    (feed_dec[5]),
    .feed_live   (feed_live[5]),
    .feed_res    (feed_res[5]),
    .drain_req   (drain_req[5]),
    .drain_index (drain_index[5]),
    .cfg_scale   (cfg_scale[5]),
    .drain_valid (drain_valid[5]),
    .drain_coef  (drain_coef[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS])
  );

  xte_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .feed_valid  (feed_valid[6]),
    .feed_first  (feed_first[6]),
    .feed_hold   (feed_hold[6]),
    .feed_dec    (feed_dec[6]),
    .feed_live   (feed_live[6]),
    .feed_res    (feed_res[6]),
    .drain_req   (drain_req[6]),
    .drain_index (drain_index[6]),
    .cfg_scale   (cfg_scale[6]),
    .drain_valid (drain_valid[6]),
    .drain_coef  (drain_coef[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS])
  );

  xte_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .feed_valid  (feed_valid[7]),
    .feed_first  (feed_first[7]),
    .feed_hold   (feed_hold[7]),
    .feed_dec    (feed_dec[7]),
    .feed_live   (feed_live[7]),
    .feed_res    (feed_res[7]),
    .drain_req   (drain_req[7]),
    .drain_index (drain_index[7]),
    .cfg_scale   (cfg_scale[7]),
    .drain_valid (drain_valid[7]),
    .drain_coef  (drain_coef[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS])
  );

  // The top's own chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^scan_in[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // Check the feed latency, identical in every tile
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    $past(cap_res_ce && !cap_res_we, 3) |-> feed_valid == '1);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    (feed_valid == '0 || feed_valid == '1) && (feed_first == '0 || feed_first == '1) && (feed_hold == '0 || feed_hold == '1));

  // Check capture SRAM ownership
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    !(capture_active && (decision_read || residual_read)));

endmodule
