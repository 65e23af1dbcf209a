// Hold bank drain

module xte_drain
  import xte_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                hold_issue,
  input  logic                                hold_flush,
  output logic                                hold_free,
  input  logic                                swap,
  output logic                                activate,
  input  logic [SCALE_W-1:0]                  active_scale,
  output logic [LANES-1:0]                    drain_req,
  output logic [LANES-1:0][TILE_INDEX_W-1:0]  drain_index,
  output logic [LANES-1:0][SCALE_W-1:0]       cfg_scale,
  input  logic [LANES-1:0]                    drain_valid,
  input  logic [LANES-1:0][WORD_W-1:0]        drain_coef,
  output logic                                issue_valid,
  output logic [SRAM_ADDR_W-1:0]              issue_word,
  output logic                                issue_last,
  output logic                                coef_valid,
  output logic [WORD_W-1:0]                   coef_data
);

  // The hold bank loads at R+6 and the first request then reaches the tile at R+7, one edge spare.
  localparam int SETTLE = 4;
  localparam int SETTLE_W = $clog2(SETTLE + 1);
  localparam int ACTIVATE_WAIT = 2;
  localparam int LANE_W = $clog2(LANES);
  localparam logic [TILE_INDEX_W-1:0] LAST_WORD = TILE_INDEX_W'(TILE_WORDS - 1);
  localparam logic [LANE_W-1:0] LAST_LANE = LANE_W'(LANES - 1);
  localparam logic [SRAM_ADDR_W-1:0] SECOND_BASE = SRAM_ADDR_W'(LANES * TILE_WORDS);

  // Hold bank state
  logic                hold_full;
  logic                bank_second;
  logic [SETTLE_W-1:0] settle;
  logic                set_open;

  // Drain sequencing
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_ACTIVATE,
    DRAIN_RUN
  } drain_state_t;

  drain_state_t            state;
  logic [1:0]              wait_count;
  logic [LANE_W-1:0]       lane;
  logic [TILE_INDEX_W-1:0] word;
  logic [SRAM_ADDR_W-1:0]  kernel_word;
  logic                    bank_ready;
  logic                    begin_drain;
  logic                    last_request;

  assign bank_ready = hold_full & settle == '0;
  assign begin_drain = state == DRAIN_IDLE & bank_ready & (bank_second | ~set_open);
  assign last_request = state == DRAIN_RUN & lane == LAST_LANE & word == LAST_WORD;
  assign activate = begin_drain & ~bank_second;
  assign hold_free = ~hold_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      bank_second <= 1'b0;
      settle <= '0;
    end else if (hold_issue) begin
      hold_full <= 1'b1;
      bank_second <= hold_flush;
      settle <= SETTLE_W'(SETTLE);
    end else begin
      if (last_request) begin
        hold_full <= 1'b0;
      end
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  // A set stays open from its first drain to its swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_open <= 1'b0;
    end else if (activate) begin
      set_open <= 1'b1;
    end else if (swap) begin
      set_open <= 1'b0;
    end
  end

  // Wait after activation so that every tile sees the new scale first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
      wait_count <= '0;
      lane <= '0;
      word <= '0;
      kernel_word <= '0;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          lane <= '0;
          word <= '0;
          kernel_word <= bank_second ? SECOND_BASE : '0;
          if (begin_drain) begin
            state <= bank_second ? DRAIN_RUN : DRAIN_ACTIVATE;
            wait_count <= 2'(ACTIVATE_WAIT - 1);
          end
        end
        DRAIN_ACTIVATE: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state <= DRAIN_RUN;
          end
        end
        DRAIN_RUN: begin
          kernel_word <= kernel_word + 1'b1;
          if (word == LAST_WORD) begin
            word <= '0;
            lane <= lane + 1'b1;
          end else begin
            word <= word + 1'b1;
          end
          if (last_request) begin
            state <= DRAIN_IDLE;
          end
        end
        default: begin
          state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // Drain registers, one copy per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req <= '0;
      issue_valid <= 1'b0;
    end else begin
      for (int tile = 0; tile < LANES; tile++) begin
        drain_req[tile] <= state == DRAIN_RUN & lane == LANE_W'(tile);
      end
      issue_valid <= state == DRAIN_RUN;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < LANES; tile++) begin
      drain_index[tile] <= word;
      cfg_scale[tile] <= active_scale;
    end
    issue_word <= kernel_word;
    issue_last <= last_request & bank_second;
  end

  // Tile select, delayed to the cycle in which the tile answers
  localparam int SELECT_DELAY = DRAIN_LATENCY;
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_SLICE = WORD_W / SELECT_COPIES;

  logic [SELECT_DELAY-1:0][LANES-1:0] select_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_pipe <= '0;
    end else begin
      select_pipe[0] <= drain_req;
      for (int stage = 1; stage < SELECT_DELAY; stage++) begin
        select_pipe[stage] <= select_pipe[stage-1];
      end
    end
  end

  // Copy the last stage so that each copy selects only a slice of the word
  logic [LANES-1:0][SELECT_COPIES-1:0] select;
  logic                                select_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      select_valid <= 1'b0;
    end else begin
      for (int tile = 0; tile < LANES; tile++) begin
        select[tile] <= {SELECT_COPIES{select_pipe[SELECT_DELAY-1][tile]}};
      end
      select_valid <= |select_pipe[SELECT_DELAY-1];
    end
  end

  // Drain multiplexer register
  logic              mux_clk;
  logic [WORD_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int tile = 0; tile < LANES; tile++) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        selected[SELECT_SLICE*copy +: SELECT_SLICE] = selected[SELECT_SLICE*copy +: SELECT_SLICE] | ({SELECT_SLICE{select[tile][copy]}} & drain_coef[tile][SELECT_SLICE*copy +: SELECT_SLICE]);
      end
    end
  end

  xte_clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= select_valid;
    end
  end

  always_ff @(posedge mux_clk) begin
    coef_data <= selected;
  end

  // Check drain order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(drain_valid));
      assert (!(activate && set_open));
      for (int tile = 0; tile < LANES; tile++) begin
        assert (drain_valid[tile] == select[tile][0]);
      end
    end
  end

endmodule
