// Capture SRAM feeder

module xte_feeder
  import xte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           feed_start,
  output logic                           feeder_idle,
  output logic                           feeder_reading,
  output logic                           last_read,
  input  logic                           hold_free,
  output logic                           hold_issue,
  output logic                           hold_flush,
  output logic                           decision_read,
  output logic [SRAM_ADDR_W-1:0]         decision_address,
  output logic                           residual_read,
  output logic [SRAM_ADDR_W-1:0]         residual_address,
  input  logic [WORD_W-1:0]              decision_data,
  input  logic [LANES/2-1:0][WORD_W-1:0] residual_data,
  output logic                           out_valid,
  output logic                           out_first,
  output logic                           out_hold,
  output logic [SYMBOLS-1:0]             out_live,
  output logic [WORD_W-1:0]              out_decisions,
  output logic [LANES/2-1:0][WORD_W-1:0] out_residuals
);

  localparam int STEPS = LEAD_IN + BEATS;
  localparam int STEP_W = $clog2(STEPS);
  localparam int DELAY_WORDS = TAPS / SYMBOLS;
  localparam int DELAY_SHIFT = TAPS % SYMBOLS;
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(STEPS - 1);

  // Pass sequencing
  logic              running;
  logic              reading;
  logic              second_pass;
  logic              flush;
  logic [STEP_W-1:0] step;
  logic              data_step;
  logic [STEP_W-1:0] data_index;
  logic              needs_hold;
  logic              issue;

  assign data_step = step >= STEP_W'(LEAD_IN);
  assign data_index = step - STEP_W'(LEAD_IN);
  assign needs_hold = flush | (second_pass & step == '0);
  assign issue = running & (~needs_hold | hold_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      reading <= 1'b0;
      second_pass <= 1'b0;
      flush <= 1'b0;
      step <= '0;
    end else if (feed_start) begin
      running <= 1'b1;
      reading <= 1'b1;
      second_pass <= 1'b0;
      flush <= 1'b0;
      step <= '0;
    end else if (issue) begin
      if (flush) begin
        running <= 1'b0;
        flush <= 1'b0;
      end else if (step == LAST_STEP) begin
        step <= '0;
        second_pass <= 1'b1;
        flush <= second_pass;
        reading <= ~second_pass;
      end else begin
        step <= step + 1'b1;
      end
    end
  end

  assign feeder_idle = ~running;
  assign feeder_reading = reading;
  assign last_read = issue & second_pass & ~flush & step == LAST_STEP;

  // Live decisions of the beat
  logic [SYMBOLS-1:0] live;

  always_comb begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      live[symbol] = ~flush & data_step & (~second_pass | (SYMBOLS * int'(data_index) + symbol >= TAPS));
    end
  end

  // Issue register, SRAM address and beat marks
  logic               issue_valid;
  logic               issue_first;
  logic               issue_hold;
  logic               issue_flush;
  logic               issue_second;
  logic [SYMBOLS-1:0] issue_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      decision_read <= 1'b0;
      residual_read <= 1'b0;
    end else begin
      issue_valid <= issue;
      decision_read <= issue & ~flush & data_step & (~second_pass | data_index >= STEP_W'(DELAY_WORDS));
      residual_read <= issue & ~flush & data_step;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= ~flush & step == '0;
    issue_hold <= needs_hold;
    issue_flush <= flush;
    issue_second <= second_pass;
    issue_live <= live;
    residual_address <= data_index[SRAM_ADDR_W-1:0];
    decision_address <= second_pass ? data_index[SRAM_ADDR_W-1:0] - SRAM_ADDR_W'(DELAY_WORDS) : data_index[SRAM_ADDR_W-1:0];
  end

  assign hold_issue = issue_valid & issue_hold;
  assign hold_flush = issue_flush;

  // Beat marks at the SRAM read edge
  logic               read_valid;
  logic               read_first;
  logic               read_hold;
  logic               read_second;
  logic [SYMBOLS-1:0] read_live;
  logic               read_decisions;
  logic               read_residuals;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_decisions <= 1'b0;
      read_residuals <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_decisions <= decision_read;
      read_residuals <= residual_read;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= issue_first;
    read_hold <= issue_hold;
    read_second <= issue_second;
    read_live <= issue_live;
  end

  // Read register with zero fill
  logic                           data_clk;
  logic                           beat_second;
  logic [WORD_W-1:0]              beat_decisions;
  logic [LANES/2-1:0][WORD_W-1:0] beat_residuals;

  xte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    out_first <= read_first;
    out_hold <= read_hold;
    out_live <= read_live;
    beat_second <= read_second;
    beat_decisions <= read_decisions ? decision_data : '0;
    for (int memory = 0; memory < LANES / 2; memory++) begin
      beat_residuals[memory] <= read_residuals ? residual_data[memory] : '0;
    end
  end

  assign out_residuals = beat_residuals;

  // Second-pass decisions
  if (DELAY_SHIFT == 0) begin : g_word_delay
    logic unused_second;

    assign unused_second = beat_second;
    assign out_decisions = beat_decisions;
  end else begin : g_symbol_delay
    logic [WORD_W-1:0] previous_decisions;
    logic [WORD_W-1:0] shifted_decisions;

    // Keep the word before for symbols that straddle two words
    always_ff @(posedge data_clk) begin
      previous_decisions <= beat_decisions;
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
          if (symbol >= DELAY_SHIFT) begin
            shifted_decisions[CODE_W*(SYMBOLS*lane+symbol) +: CODE_W] = beat_decisions[CODE_W*(SYMBOLS*lane+symbol-DELAY_SHIFT) +: CODE_W];
          end else begin
            shifted_decisions[CODE_W*(SYMBOLS*lane+symbol) +: CODE_W] = previous_decisions[CODE_W*(SYMBOLS*lane+symbol-DELAY_SHIFT+SYMBOLS) +: CODE_W];
          end
        end
      end
    end

    assign out_decisions = beat_second ? shifted_decisions : beat_decisions;
  end

endmodule
