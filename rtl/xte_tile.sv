// Lane tile

module xte_tile
  import xte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        feed_valid,
  input  logic                        feed_first,
  input  logic                        feed_hold,
  input  logic [CODE_W*SYMBOLS-1:0]   feed_dec,
  input  logic [SYMBOLS-1:0]          feed_live,
  input  logic [FEED_RES_W-1:0]       feed_res,
  input  logic                        drain_req,
  input  logic [TILE_INDEX_W-1:0]     drain_index,
  input  logic [SCALE_W-1:0]          cfg_scale,
  output logic                        drain_valid,
  output logic [WORD_W-1:0]           drain_coef,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int KEEP_COPIES = 2 * TILE_COEFS;
  localparam int KEEP_PER_FIRST = 20;
  localparam int FIRST_COPIES = (KEEP_COPIES + KEEP_PER_FIRST - 1) / KEEP_PER_FIRST;

  // Input register (R+3)
  logic                      valid_in;
  logic                      first_in;
  logic                      hold_in;
  logic                      request_in;
  logic [CODE_W*SYMBOLS-1:0] dec_in;
  logic [SYMBOLS-1:0]        live_in;
  logic [FEED_RES_W-1:0]     res_in;
  logic [TILE_INDEX_W-1:0]   index_in;
  logic [SCALE_W-1:0]        scale_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      first_in <= 1'b0;
      hold_in <= 1'b0;
      request_in <= 1'b0;
    end else begin
      valid_in <= feed_valid;
      first_in <= feed_first;
      hold_in <= feed_hold;
      request_in <= drain_req;
    end
  end

  always_ff @(posedge clk) begin
    dec_in <= feed_dec;
    live_in <= feed_live;
    res_in <= feed_res;
    index_in <= drain_index;
    scale_in <= cfg_scale;
  end

  // Mark tree (R+4)
  logic                    valid_mark;
  logic                    hold_mark;
  logic [FIRST_COPIES-1:0] first_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_mark <= 1'b0;
      hold_mark <= 1'b0;
    end else begin
      valid_mark <= valid_in;
      hold_mark <= valid_in & hold_in;
    end
  end

  // The first copies carry no reset because they act only together with a valid beat.
  always_ff @(posedge clk) begin
    first_copy <= {FIRST_COPIES{first_in}};
  end

  // Mark tree (R+5)
  logic                   accumulate_enable;
  logic                   hold_enable;
  logic [KEEP_COPIES-1:0] keep_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_enable <= 1'b0;
      hold_enable <= 1'b0;
    end else begin
      accumulate_enable <= valid_mark;
      hold_enable <= hold_mark;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < KEEP_COPIES; c++) begin
      keep_copy[c] <= !first_copy[c / KEEP_PER_FIRST];
    end
  end

  // Decision window and residual multiples (R+4)
  logic [TAPS-1:0][SYMBOLS-1:0][1:0][3:0]        select_copy;
  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W-1:0]  residual_plus_one;
  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W:0]    residual_minus_one;
  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W+1:0]  residual_plus_three;
  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W+1:0]  residual_minus_three;

  xte_tile_window u_window (
    .clk                  (clk),
    .valid                (valid_in),
    .scan_en              (scan_en),
    .dec                  (dec_in),
    .live                 (live_in),
    .res                  (res_in),
    .select_copy          (select_copy),
    .residual_plus_one    (residual_plus_one),
    .residual_minus_one   (residual_minus_one),
    .residual_plus_three  (residual_plus_three),
    .residual_minus_three (residual_minus_three)
  );

  // Partial sums (R+5)
  logic [NEIGHBORS-1:0][TAPS-1:0][RES_W+3:0] partial;
  logic [NEIGHBORS-1:0][TAPS-1:0]            sign_copy;

  xte_tile_products u_products (
    .clk                  (clk),
    .select_copy          (select_copy),
    .residual_plus_one    (residual_plus_one),
    .residual_minus_one   (residual_minus_one),
    .residual_plus_three  (residual_plus_three),
    .residual_minus_three (residual_minus_three),
    .partial              (partial),
    .sign_copy            (sign_copy)
  );

  // Accumulators and hold bank (R+6)
  logic [TILE_WORDS-1:0][4*ACC_W-1:0] hold_word;

  xte_tile_accum u_accum (
    .clk               (clk),
    .scan_en           (scan_en),
    .accumulate_enable (accumulate_enable),
    .hold_enable       (hold_enable),
    .keep_copy         (keep_copy),
    .partial           (partial),
    .sign_copy         (sign_copy),
    .hold_word         (hold_word)
  );

  // Drain port
  xte_tile_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request_in),
    .index       (index_in),
    .scale       (scale_in),
    .hold_word   (hold_word),
    .drain_valid (drain_valid),
    .drain_coef  (drain_coef)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Check that a beat captured at R+3 opens the accumulator clock at R+6 and at no other edge
  // A shift edge loads the tile's registers, and at the top's gate level its inputs, with scan data, so each
  // check below skips the edges whose pipeline saw one (four edges for the drain, DRAIN_LATENCY).
  update_at_r6 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(scan_en, 1) && !$past(scan_en, 2) |-> accumulate_enable == $past(valid_in, 2));

  drain_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(scan_en, 1) && !$past(scan_en, 2) && !$past(scan_en, 3) && !$past(scan_en, 4)
      |-> drain_valid == $past(request_in, DRAIN_LATENCY));

  drain_index_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    request_in && !$past(scan_en) |-> int'(index_in) < TILE_WORDS);

endmodule
