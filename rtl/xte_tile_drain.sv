// Tile drain port

module xte_tile_drain
  import xte_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               request,
  input  logic [TILE_INDEX_W-1:0]            index,
  input  logic [SCALE_W-1:0]                 scale,
  input  logic [TILE_WORDS-1:0][4*ACC_W-1:0] hold_word,
  output logic                               drain_valid,
  output logic [WORD_W-1:0]                  drain_coef
);

  localparam int FIELDS = WORD_W / COEF_W;
  localparam int LOW_W = ACC_W / 2;
  localparam int HIGH_W = ACC_W - LOW_W;
  localparam int PRODUCT_W = LOW_W + SCALE_W;
  localparam int SUM_W = HIGH_W + SCALE_W + 1;

  // Request valid, one stage per data stage
  logic request_word;
  logic request_product;
  logic request_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_word <= 1'b0;
      request_product <= 1'b0;
      request_sum <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      request_word <= request;
      request_product <= request_word;
      request_sum <= request_product;
      drain_valid <= request_sum;
    end
  end

  // Select the word (T+1)
  logic [FIELDS-1:0][ACC_W-1:0]   word;
  logic [FIELDS-1:0][SCALE_W-1:0] scale_low_copy;
  logic [FIELDS-1:0][SCALE_W-1:0] scale_high_copy;

  // Read zeros for an index past the last word, so that every index has a defined result.
  always_ff @(posedge clk) begin
    if (int'(index) < TILE_WORDS) begin
      word <= hold_word[index];
    end else begin
      word <= '0;
    end
    scale_low_copy <= {FIELDS{scale}};
    scale_high_copy <= {FIELDS{scale}};
  end

  // Multiply both halves of each coefficient (T+2)
  logic [FIELDS-1:0][PRODUCT_W-1:0]     product_low_full;
  logic [FIELDS-1:0][PRODUCT_W-1:LOW_W] product_low;
  logic [FIELDS-1:0][PRODUCT_W-1:0]     product_high;

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      product_low_full[i] = PRODUCT_W'(word[i][LOW_W-1:0] * scale_low_copy[i]);
    end
  end

  // The low product's bits below the rounding bit cannot carry into the result, so they are dropped.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIELDS; i++) begin
      product_low[i] <= product_low_full[i][PRODUCT_W-1:LOW_W];
      product_high[i] <= PRODUCT_W'($signed(word[i][ACC_W-1:LOW_W]) * $signed({1'b0, scale_high_copy[i]}));
    end
  end

  // Round half up at bit 15 and flag overflow of 16 bits (T+3)
  logic [FIELDS-1:0][SUM_W-1:0]  sum;
  logic [FIELDS-1:0][COEF_W-1:0] value;
  logic [FIELDS-1:0]             over_high;
  logic [FIELDS-1:0]             over_low;

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      sum[i] = SUM_W'($signed(product_high[i])) + SUM_W'(product_low[i]) + SUM_W'(1 << (15 - LOW_W));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIELDS; i++) begin
      value[i] <= sum[i][16-LOW_W +: COEF_W];
      over_high[i] <= !sum[i][SUM_W-1] && (|sum[i][SUM_W-2:15+16-LOW_W]);
      over_low[i] <= sum[i][SUM_W-1] && !(&sum[i][SUM_W-2:15+16-LOW_W]);
    end
  end

  // Saturate into the output register (T+4)
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIELDS; i++) begin
      if (over_high[i]) begin
        drain_coef[COEF_W*i +: COEF_W] <= {1'b0, {(COEF_W-1){1'b1}}};
      end else if (over_low[i]) begin
        drain_coef[COEF_W*i +: COEF_W] <= {1'b1, {(COEF_W-1){1'b0}}};
      end else begin
        drain_coef[COEF_W*i +: COEF_W] <= value[i];
      end
    end
  end

endmodule
