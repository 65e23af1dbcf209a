// Tile feed hub

module xte_hub
  import xte_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 beat_valid,
  input  logic                                 beat_first,
  input  logic                                 beat_hold,
  input  logic [SYMBOLS-1:0]                   beat_live,
  input  logic [WORD_W-1:0]                    beat_decisions,
  input  logic [LANES/2-1:0][WORD_W-1:0]       beat_residuals,
  output logic [LANES-1:0]                     feed_valid,
  output logic [LANES-1:0]                     feed_first,
  output logic [LANES-1:0]                     feed_hold,
  output logic [LANES-1:0][CODE_W*SYMBOLS-1:0] feed_dec,
  output logic [LANES-1:0][SYMBOLS-1:0]        feed_live,
  output logic [LANES-1:0][FEED_RES_W-1:0]     feed_res
);

  localparam int LANE_RES_W = SYMBOLS * RES_W;
  localparam int NEIGHBOR_OFFSET [NEIGHBORS] = '{-2, -1, 1, 2};

  // Residuals by lane
  logic [LANES-1:0][LANE_RES_W-1:0] lane_residuals;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_residuals[lane] = beat_residuals[lane/2][LANE_RES_W*(lane%2) +: LANE_RES_W];
    end
  end

  // Marks, one copy per tile, cleared on invalid beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
      feed_first <= '0;
      feed_hold <= '0;
    end else begin
      feed_valid <= {LANES{beat_valid}};
      feed_first <= {LANES{beat_valid & beat_first}};
      feed_hold <= {LANES{beat_valid & beat_hold}};
    end
  end

  // Own decisions and neighbor residuals, zero where the lane does not exist
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      feed_dec[lane] <= beat_decisions[CODE_W*SYMBOLS*lane +: CODE_W*SYMBOLS];
      feed_live[lane] <= beat_live;
      for (int neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin
        if (lane + NEIGHBOR_OFFSET[neighbor] >= 0 && lane + NEIGHBOR_OFFSET[neighbor] < LANES) begin
          feed_res[lane][LANE_RES_W*neighbor +: LANE_RES_W] <= lane_residuals[lane+NEIGHBOR_OFFSET[neighbor]];
        end else begin
          feed_res[lane][LANE_RES_W*neighbor +: LANE_RES_W] <= '0;
        end
      end
    end
  end

endmodule
