// Tile partial sums

module xte_tile_products
  import xte_pkg::*;
(
  input  logic                                         clk,
  input  logic [TAPS-1:0][SYMBOLS-1:0][1:0][3:0]       select_copy,
  input  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W-1:0] residual_plus_one,
  input  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W:0]   residual_minus_one,
  input  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W+1:0] residual_plus_three,
  input  logic [NEIGHBORS-1:0][SYMBOLS-1:0][RES_W+1:0] residual_minus_three,
  output logic [NEIGHBORS-1:0][TAPS-1:0][RES_W+3:0]    partial,
  output logic [NEIGHBORS-1:0][TAPS-1:0]               sign_copy
);

  localparam int PRODUCT_W = RES_W + 2;
  localparam int PARTIAL_W = RES_W + 4;

  // Select bits
  localparam int PLUS_ONE = 0;
  localparam int MINUS_ONE = 1;
  localparam int PLUS_THREE = 2;
  localparam int MINUS_THREE = 3;

  // Products are AND-OR selects of precomputed multiples, so an unwritten select with a zero residual
  // gives an exact zero, also in four-state simulation. The lead-in beats rely on this to flush the window.
  logic [NEIGHBORS-1:0][TAPS-1:0][SYMBOLS-1:0][PRODUCT_W-1:0] product;

  always_comb begin
    for (int j = 0; j < NEIGHBORS; j++) begin
      for (int t = 0; t < TAPS; t++) begin
        for (int s = 0; s < SYMBOLS; s++) begin
          product[j][t][s] = ({PRODUCT_W{select_copy[t][s][j/2][PLUS_ONE]}} & PRODUCT_W'($signed(residual_plus_one[j][s])))
                           | ({PRODUCT_W{select_copy[t][s][j/2][MINUS_ONE]}} & PRODUCT_W'($signed(residual_minus_one[j][s])))
                           | ({PRODUCT_W{select_copy[t][s][j/2][PLUS_THREE]}} & residual_plus_three[j][s])
                           | ({PRODUCT_W{select_copy[t][s][j/2][MINUS_THREE]}} & residual_minus_three[j][s]);
        end
      end
    end
  end

  // Add the four symbols of the beat
  logic [NEIGHBORS-1:0][TAPS-1:0][PARTIAL_W-1:0] partial_next;

  always_comb begin
    for (int j = 0; j < NEIGHBORS; j++) begin
      for (int t = 0; t < TAPS; t++) begin
        partial_next[j][t] = PARTIAL_W'($signed(product[j][t][0]))
                           + PARTIAL_W'($signed(product[j][t][1]))
                           + PARTIAL_W'($signed(product[j][t][2]))
                           + PARTIAL_W'($signed(product[j][t][3]));
      end
    end
  end

  // The sign copy takes half of the accumulator's sign extension.
  always_ff @(posedge clk) begin
    partial <= partial_next;
    for (int j = 0; j < NEIGHBORS; j++) begin
      for (int t = 0; t < TAPS; t++) begin
        sign_copy[j][t] <= partial_next[j][t][PARTIAL_W-1];
      end
    end
  end

endmodule
