// Snapshot capture

module xte_capture
  import xte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              snap_valid,
  input  logic                              snap_last,
  input  logic [SNAP_W-1:0]                 snap_data,
  output logic                              snap_ready,
  input  logic                              capture_start,
  input  logic                              continuous,
  output logic                              capture_active,
  output logic                              capture_done,
  output logic                              capture_drop,
  output logic                              capture_restart,
  output logic                              write_enable,
  output logic [SRAM_ADDR_W-1:0]            write_address,
  output logic [WORD_W-1:0]                 write_decisions,
  output logic [LANES/2-1:0][WORD_W-1:0]    write_residuals
);

  localparam int LANE_W = SYMBOLS * (CODE_W + RES_W);
  localparam int SYMBOL_W = CODE_W + RES_W;
  localparam logic [SRAM_ADDR_W-1:0] LAST_BEAT = SRAM_ADDR_W'(BEATS - 1);

  // Input register
  logic              input_valid;
  logic              input_last;
  logic              input_ready;
  logic              input_continuous;
  logic [SNAP_W-1:0] input_data;
  logic              input_clk;

  always_ff @(posedge clk) begin
    input_valid <= snap_valid;
    input_last <= snap_last;
    input_ready <= snap_ready;
    input_continuous <= continuous;
  end

  xte_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (snap_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= snap_data;
  end

  // Framing check
  logic                   active;
  logic                   discard;
  logic                   ready;
  logic [SRAM_ADDR_W-1:0] count;
  logic                   beat;
  logic                   last_index;
  logic                   complete;
  logic                   early;
  logic                   missing;
  logic                   resync;

  assign beat = input_valid & input_ready & active;
  assign last_index = count == LAST_BEAT;
  assign complete = beat & ~discard & input_last & last_index;
  assign early = beat & ~discard & input_last & ~last_index;
  assign missing = beat & ~discard & ~input_last & last_index;
  assign resync = beat & discard & input_last;

  // Next capture state
  logic                   active_next;
  logic                   discard_next;
  logic [SRAM_ADDR_W-1:0] count_next;

  always_comb begin
    active_next = active;
    discard_next = discard;
    count_next = count;
    if (capture_start) begin
      active_next = 1'b1;
      discard_next = 1'b0;
      count_next = '0;
    end else if (complete) begin
      active_next = 1'b0;
      count_next = '0;
    end else if (early) begin
      active_next = input_continuous;
      count_next = '0;
    end else if (missing) begin
      active_next = input_continuous;
      discard_next = input_continuous;
      count_next = '0;
    end else if (resync) begin
      active_next = input_continuous;
      discard_next = 1'b0;
      count_next = '0;
    end else if (beat && !discard) begin
      count_next = count + 1'b1;
    end
  end

  // Check the transfer at the pins
  // The capture state follows the input register one edge late, so ready also looks at the beat taken
  // at this edge. It falls after the beat that ends the capture, and the next beat is never accepted.
  logic pin_beat;
  logic pin_last_index;
  logic pin_end;

  assign pin_beat = snap_valid & snap_ready;
  assign pin_last_index = ~discard_next & count_next == LAST_BEAT;
  assign pin_end = pin_beat & ((pin_last_index & snap_last) | (~continuous & (snap_last | pin_last_index)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      discard <= 1'b0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      active <= active_next;
      discard <= discard_next;
      count <= count_next;
      ready <= active_next & ~pin_end;
    end
  end

  assign snap_ready = ready & rst_n;

  // Copy of the active flag for the capture SRAM port multiplexers
  logic port_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_owner <= 1'b0;
    end else begin
      port_owner <= active_next;
    end
  end

  // Events to the sequencer
  assign capture_active = port_owner;
  assign capture_done = complete;
  assign capture_drop = early | missing;
  assign capture_restart = input_continuous & (early | resync);

  // Capture SRAM words
  assign write_enable = beat & ~discard;
  assign write_address = count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        write_decisions[CODE_W*(SYMBOLS*lane+symbol) +: CODE_W] = input_data[LANE_W*lane+SYMBOL_W*symbol +: CODE_W];
        write_residuals[lane/2][RES_W*(SYMBOLS*(lane%2)+symbol) +: RES_W] = input_data[LANE_W*lane+SYMBOL_W*symbol+CODE_W +: RES_W];
      end
    end
  end

endmodule
