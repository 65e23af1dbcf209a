// Tile decision window

module xte_tile_window
  import xte_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       valid,
  input  logic                                       scan_en,
  input  logic [CODE_W*SYMBOLS-1:0]                  dec,
  input  logic [SYMBOLS-1:0]                         live,
  input  logic [FEED_RES_W-1:0]                      res,
  output logic [TAPS-1:0][SYMBOLS-1:0][1:0][3:0]     select_copy,
  output logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W-1:0] residual_plus_one,
  output logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W:0]   residual_minus_one,
  output logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W+1:0] residual_plus_three,
  output logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W+1:0] residual_minus_three
);

  // Position p holds symbol 4b+3-p of the beat b in this stage.
  localparam int POSITIONS = TAPS + SYMBOLS - 1;
  localparam int SHIFTS = TAPS - 1;

  // Select bits
  localparam int PLUS_ONE = 0;
  localparam int MINUS_ONE = 1;
  localparam int PLUS_THREE = 2;
  localparam int MINUS_THREE = 3;

  // Gate the window with the beat valid
  logic window_clk;

  xte_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Decode the incoming decisions
  logic [SYMBOLS-1:0][3:0] incoming;

  always_comb begin
    for (int p = 0; p < SYMBOLS; p++) begin
      incoming[p] = '0;
      if (live[SYMBOLS-1-p]) begin
        case (dec[CODE_W*(SYMBOLS-1-p) +: CODE_W])
          2'd0: incoming[p][MINUS_THREE] = 1'b1;
          2'd1: incoming[p][MINUS_ONE] = 1'b1;
          2'd2: incoming[p][PLUS_ONE] = 1'b1;
          default: incoming[p][PLUS_THREE] = 1'b1;
        endcase
      end
    end
  end

  // Shift chain feeds the copies four positions on, so that no copy carries a shift load.
  logic [SHIFTS-1:0][3:0]    shift_copy;
  logic [POSITIONS-1:0][3:0] source;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (p < SYMBOLS) begin
        source[p] = incoming[p];
      end else begin
        source[p] = shift_copy[p-SYMBOLS];
      end
    end
  end

  // Each select copy serves one symbol and tap for two neighbors (20 loads).
  always_ff @(posedge window_clk) begin
    for (int p = 0; p < SHIFTS; p++) begin
      shift_copy[p] <= source[p];
    end
    for (int t = 0; t < TAPS; t++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        for (int h = 0; h < 2; h++) begin
          select_copy[t][s][h] <= source[SYMBOLS-1-s+t];
        end
      end
    end
  end

  // Register the residual multiples
  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W-1:0]   residual;
  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W+1:0] residual_wide;

  assign residual = res;

  always_comb begin
    for (int j = 0; j < NEIGHBORS; j++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        residual_wide[j][s] = (RES_W+2)'($signed(residual[j][s]));
      end
    end
  end

  always_ff @(posedge clk) begin
    residual_plus_one <= residual;
    for (int j = 0; j < NEIGHBORS; j++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        residual_minus_one[j][s] <= -residual_wide[j][s][RES_W:0];
        residual_plus_three[j][s] <= residual_wide[j][s] + (residual_wide[j][s] << 1);
        residual_minus_three[j][s] <= -(residual_wide[j][s] + (residual_wide[j][s] << 1));
      end
    end
  end

  // Check the selects
  for (genvar p = 0; p < SYMBOLS; p++) begin : decode_check
    select_one_hot : assert property (@(posedge clk) $onehot0(incoming[p]));
  end

endmodule
