// Tile accumulators and hold bank

module xte_tile_accum
  import xte_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      accumulate_enable,
  input  logic                                      hold_enable,
  input  logic [2*TILE_COEFS-1:0]                   keep_copy,
  input  logic [NEIGHBORS-1:0][TAPS-1:0][RES_W+3:0] partial,
  input  logic [NEIGHBORS-1:0][TAPS-1:0]            sign_copy,
  output logic [TILE_WORDS-1:0][4*ACC_W-1:0]        hold_word
);

  localparam int PARTIAL_W = RES_W + 4;
  localparam int HALF_W = ACC_W / 2;
  localparam int COPY_EXTEND = (ACC_W - PARTIAL_W) / 2;
  localparam int SIGN_EXTEND = ACC_W - PARTIAL_W - COPY_EXTEND;

  logic [NEIGHBORS-1:0][TAPS-1:0][ACC_W-1:0] accumulators;
  logic [NEIGHBORS-1:0][TAPS-1:0][ACC_W-1:0] holds;

  // One accumulate gate and one hold gate per neighbor (288 flops each at 12 taps)
  for (genvar j = 0; j < NEIGHBORS; j++) begin : neighbor
    logic accumulate_clk;
    logic hold_clk;
    logic [TAPS-1:0][ACC_W-1:0] accumulator;
    logic [TAPS-1:0][ACC_W-1:0] hold;
    logic [TAPS-1:0][ACC_W-1:0] kept;
    logic [TAPS-1:0][ACC_W-1:0] addend;

    xte_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (accumulate_enable),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    xte_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    // Clear on the first mark and sign-extend the partial sum
    always_comb begin
      for (int t = 0; t < TAPS; t++) begin
        kept[t][HALF_W-1:0] = accumulator[t][HALF_W-1:0] & {HALF_W{keep_copy[2*(j*TAPS+t)]}};
        kept[t][ACC_W-1:HALF_W] = accumulator[t][ACC_W-1:HALF_W] & {(ACC_W-HALF_W){keep_copy[2*(j*TAPS+t)+1]}};
        addend[t] = {{COPY_EXTEND{sign_copy[j][t]}}, {SIGN_EXTEND{partial[j][t][PARTIAL_W-1]}}, partial[j][t]};
      end
    end

    always_ff @(posedge accumulate_clk) begin
      for (int t = 0; t < TAPS; t++) begin
        accumulator[t] <= kept[t] + addend[t];
      end
    end

    // Hold takes the value from before this edge's update
    always_ff @(posedge hold_clk) begin
      hold <= accumulator;
    end

    assign accumulators[j] = accumulator;
    assign holds[j] = hold;
  end

  // Tile-local coefficient j*TAPS+t, four to a word
  always_comb begin
    for (int j = 0; j < NEIGHBORS; j++) begin
      for (int t = 0; t < TAPS; t++) begin
        hold_word[(j*TAPS+t)/4][ACC_W*((j*TAPS+t)%4) +: ACC_W] = holds[j][t];
      end
    end
  end

  // Accumulators change only on an edge that their gate passes: one with accumulate_enable, or with scan_en, which
  // opens every clock gate through its test enable
  update_enabled : assert property (@(posedge clk) $changed(accumulators) |-> $past(accumulate_enable || scan_en));

endmodule
