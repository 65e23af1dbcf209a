// Kernel updater and stream

module xte_kernel
  import xte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic [SRAM_ADDR_W-1:0] issue_word,
  input  logic                   issue_last,
  input  logic                   coef_valid,
  input  logic [WORD_W-1:0]      coef_data,
  input  logic [MU_W-1:0]        active_mu,
  output logic                   swap,
  output logic                   set_valid,
  input  logic                   hold_issue,
  input  logic                   hold_flush,
  input  logic                   activate,
  input  logic                   resend_taken,
  output logic                   resend_pending,
  input  logic                   readback_pending,
  input  logic [SRAM_ADDR_W-1:0] readback_word,
  input  logic                   readback_high,
  output logic                   readback_valid,
  output logic [31:0]            readback_data,
  input  logic                   start_accepted,
  output logic                   stream_stalled,
  input  logic                   kern_ready,
  output logic                   kern_valid,
  output logic                   kern_last,
  output logic [WORD_W-1:0]      kern_data,
  output logic                   kern_a_ce,
  output logic                   kern_a_we,
  output logic [SRAM_ADDR_W-1:0] kern_a_addr,
  input  logic [WORD_W-1:0]      kern_a_rd,
  output logic                   kern_b_ce,
  output logic                   kern_b_we,
  output logic [SRAM_ADDR_W-1:0] kern_b_addr,
  input  logic [WORD_W-1:0]      kern_b_rd,
  output logic [WORD_W-1:0]      kern_wd
);

  // Read the old word so that it arrives with the tile's coefficients
  localparam int UPDATE_DELAY = DRAIN_LATENCY - 1;
  localparam int FIELDS = WORD_W / COEF_W;
  localparam int STEP_W = COEF_W + 2;
  localparam int STREAM_DEPTH = 4;
  localparam int READ_COPIES = 4;
  localparam int READ_SLICE = WORD_W / READ_COPIES;
  localparam int COUNT_W = $clog2(STREAM_DEPTH) + 1;
  localparam logic [SRAM_ADDR_W-1:0] LAST_KERNEL_WORD = SRAM_ADDR_W'(KERNEL_WORDS - 1);

  // Updater read delay line
  logic [UPDATE_DELAY-1:0]                  pipe_valid;
  logic [UPDATE_DELAY-1:0]                  pipe_last;
  logic [UPDATE_DELAY-1:0][SRAM_ADDR_W-1:0] pipe_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[0] <= issue_valid;
      for (int stage = 1; stage < UPDATE_DELAY; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_word[0] <= issue_word;
    pipe_last[0] <= issue_last;
    for (int stage = 1; stage < UPDATE_DELAY; stage++) begin
      pipe_word[stage] <= pipe_word[stage-1];
      pipe_last[stage] <= pipe_last[stage-1];
    end
  end

  // Stream buffer state
  logic                   stream_issuing;
  logic                   stream_busy;
  logic [SRAM_ADDR_W-1:0] stream_address;
  logic [COUNT_W-1:0]     write_count;
  logic [COUNT_W-1:0]     consumed_count;
  logic [COUNT_W-1:0]     inflight;
  logic                   ready_seen;
  logic                   valid_seen;
  logic                   available_seen;
  logic                   last_seen;
  logic                   loaded;
  logic [COUNT_W-1:0]     consumed;
  logic [COUNT_W-1:0]     occupancy;
  logic                   available;
  logic                   last_transferred;

  // The port register loads on kern_ready at the pin, and the rest learns of it one edge later.
  assign loaded = available_seen & (~valid_seen | ready_seen);
  assign consumed = consumed_count + COUNT_W'(loaded);
  assign occupancy = write_count - consumed;
  assign available = write_count != consumed;
  assign last_transferred = valid_seen & ready_seen & last_seen;

  // Read arbitration: updater, then read-back, then stream
  logic                   readback_busy;
  logic                   update_request;
  logic                   readback_request;
  logic                   stream_request;
  logic                   grant_update;
  logic                   grant_readback;
  logic                   grant_stream;
  logic                   read_enable;
  logic [SRAM_ADDR_W-1:0] read_address;

  assign update_request = pipe_valid[UPDATE_DELAY-1];
  assign readback_request = readback_pending & ~readback_busy;
  assign stream_request = stream_issuing & (occupancy + inflight < COUNT_W'(STREAM_DEPTH));
  assign grant_update = update_request;
  assign grant_readback = readback_request & ~update_request;
  assign grant_stream = stream_request & ~update_request & ~readback_request;
  assign read_enable = grant_update | grant_readback | grant_stream;

  always_comb begin
    if (grant_update) begin
      read_address = pipe_word[UPDATE_DELAY-1];
    end else if (grant_readback) begin
      read_address = readback_word;
    end else begin
      read_address = stream_address;
    end
  end

  // Updater write, one word per drained word
  logic                   update_clk;
  logic                   fetch_valid;
  logic                   fetch_last;
  logic [SRAM_ADDR_W-1:0] fetch_word;
  logic [WORD_W-1:0]      fetch_old;
  logic                   step_valid;
  logic                   step_last;
  logic [SRAM_ADDR_W-1:0] step_word;
  logic [WORD_W-1:0]      step_old;
  logic [FIELDS-1:0][STEP_W-1:0] step_value;
  logic [FIELDS-1:0][STEP_W-1:0] shifted;
  logic [WORD_W-1:0]             result;

  // MU changes only when a set's first drain begins, well before that set's first update, so local copies may lag one edge.
  logic [FIELDS-1:0][MU_W-1:0] mu_copy;
  logic [STEP_W-1:0]           round_value;

  always_ff @(posedge clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      mu_copy[field] <= active_mu;
    end
    round_value <= rounding(active_mu);
  end

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      shifted[field] = STEP_W'($signed(step_value[field]) >>> mu_copy[field]);
      result[COEF_W*field +: COEF_W] = step_old[COEF_W*field +: COEF_W] + shifted[field][COEF_W-1:0];
    end
  end

  // SRAM roles and swap
  logic current_a;
  logic swap_pending;
  logic set_valid_q;

  assign swap = swap_pending & ~stream_busy;
  assign set_valid = set_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_a <= 1'b1;
      set_valid_q <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (step_valid && step_last) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
      end
      if (swap) begin
        current_a <= ~current_a;
        set_valid_q <= 1'b1;
      end
    end
  end

  // SRAM port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kern_a_ce <= 1'b0;
      kern_a_we <= 1'b0;
      kern_b_ce <= 1'b0;
      kern_b_we <= 1'b0;
    end else begin
      kern_a_ce <= current_a ? read_enable : step_valid;
      kern_a_we <= ~current_a & step_valid;
      kern_b_ce <= current_a ? step_valid : read_enable;
      kern_b_we <= current_a & step_valid;
    end
  end

  always_ff @(posedge clk) begin
    kern_a_addr <= current_a ? read_address : step_word;
    kern_b_addr <= current_a ? step_word : read_address;
  end

  // Read tags, one stage with the port register and one while the SRAM reads
  logic                   port_update;
  logic                   port_readback;
  logic                   port_stream;
  logic                   port_from_a;
  logic                   port_set_valid;
  logic                   port_last;
  logic                   port_high;
  logic [SRAM_ADDR_W-1:0] port_word;
  logic                   tag_update;
  logic                   tag_readback;
  logic                   tag_stream;
  logic [READ_COPIES-1:0] tag_from_a;
  logic                   tag_set_valid;
  logic                   tag_last;
  logic                   tag_high;
  logic [SRAM_ADDR_W-1:0] tag_word;
  logic [WORD_W-1:0]      read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_update <= 1'b0;
      port_readback <= 1'b0;
      port_stream <= 1'b0;
      tag_update <= 1'b0;
      tag_readback <= 1'b0;
      tag_stream <= 1'b0;
    end else begin
      port_update <= grant_update;
      port_readback <= grant_readback;
      port_stream <= grant_stream;
      tag_update <= port_update;
      tag_readback <= port_readback;
      tag_stream <= port_stream;
    end
  end

  always_ff @(posedge clk) begin
    port_from_a <= current_a;
    port_set_valid <= set_valid_q;
    port_word <= pipe_word[UPDATE_DELAY-1];
    port_last <= grant_update ? pipe_last[UPDATE_DELAY-1] : stream_address == LAST_KERNEL_WORD;
    port_high <= readback_high;
    tag_from_a <= {READ_COPIES{port_from_a}};
    tag_set_valid <= port_set_valid;
    tag_word <= port_word;
    tag_last <= port_last;
    tag_high <= port_high;
  end

  // Select the read SRAM with one copy of the role per slice
  always_comb begin
    for (int copy = 0; copy < READ_COPIES; copy++) begin
      read_data[READ_SLICE*copy +: READ_SLICE] = tag_from_a[copy] ? kern_a_rd[READ_SLICE*copy +: READ_SLICE] : kern_b_rd[READ_SLICE*copy +: READ_SLICE];
    end
  end

  // Updater stages: old word, rounded step, shift and add
  xte_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (tag_update | fetch_valid | step_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      fetch_valid <= tag_update;
      step_valid <= fetch_valid;
    end
  end

  // Take the old coefficients as zero until the first set exists
  always_ff @(posedge update_clk) begin
    fetch_word <= tag_word;
    fetch_last <= tag_last;
    fetch_old <= tag_set_valid ? read_data : '0;
    step_word <= fetch_word;
    step_last <= fetch_last;
    step_old <= fetch_old;
    for (int field = 0; field < FIELDS; field++) begin
      step_value[field] <= STEP_W'($signed(coef_data[COEF_W*field +: COEF_W])) - STEP_W'($signed(fetch_old[COEF_W*field +: COEF_W])) + round_value;
    end
    kern_wd <= result;
  end

  function automatic logic [STEP_W-1:0] rounding(input logic [MU_W-1:0] mu);
    if (mu == '0) begin
      return '0;
    end
    return STEP_W'(1) << (mu - 1'b1);
  endfunction

  // Resend barrier, from the first read of a snapshot's second pass to its swap
  // A resend stream that starts later can hold off the swap past the 1,000-cycle snapshot limit, and the request
  // then waits for the new set's stream. Under backpressure a second snapshot can begin its second pass before
  // the first has swapped, which is why the barrier has one flag up to the first drain and one after it.
  logic second_pass_begun;
  logic set_updating;
  logic resend_start;
  logic first_word_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pass_begun <= 1'b0;
      set_updating <= 1'b0;
    end else begin
      if (hold_issue && !hold_flush) begin
        second_pass_begun <= 1'b1;
      end else if (activate) begin
        second_pass_begun <= 1'b0;
      end
      if (activate) begin
        set_updating <= 1'b1;
      end else if (swap) begin
        set_updating <= 1'b0;
      end
    end
  end

  assign resend_start = resend_pending & ~stream_busy & ~second_pass_begun & ~set_updating;

  // Resend request, served by the first stream whose word 0 is offered after it arrives
  // A stream starts only after the previous one has left the port, so the next word that the port loads is word 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_pending <= 1'b0;
      first_word_due <= 1'b0;
    end else begin
      if (resend_taken && set_valid_q) begin
        resend_pending <= 1'b1;
      end else if (first_word_due && available) begin
        resend_pending <= 1'b0;
      end
      if (swap || resend_start) begin
        first_word_due <= 1'b1;
      end else if (available) begin
        first_word_due <= 1'b0;
      end
    end
  end

  // Stream sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_issuing <= 1'b0;
      stream_busy <= 1'b0;
      stream_address <= '0;
    end else if (swap || resend_start) begin
      stream_issuing <= 1'b1;
      stream_busy <= 1'b1;
      stream_address <= '0;
    end else begin
      if (grant_stream) begin
        stream_address <= stream_address + 1'b1;
        if (stream_address == LAST_KERNEL_WORD) begin
          stream_issuing <= 1'b0;
        end
      end
      if (last_transferred) begin
        stream_busy <= 1'b0;
      end
    end
  end

  // Stream buffer, last marks reset so that kern_last is never unknown
  logic [STREAM_DEPTH-1:0][WORD_W-1:0] buffer_data;
  logic [STREAM_DEPTH-1:0]             buffer_last;

  always_ff @(posedge clk) begin
    if (tag_stream) begin
      buffer_data[write_count[COUNT_W-2:0]] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_last <= '0;
    end else if (tag_stream) begin
      buffer_last[write_count[COUNT_W-2:0]] <= tag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      consumed_count <= '0;
      inflight <= '0;
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      available_seen <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      write_count <= write_count + COUNT_W'(tag_stream);
      consumed_count <= consumed;
      inflight <= inflight + COUNT_W'(grant_stream) - COUNT_W'(tag_stream);
      ready_seen <= kern_ready;
      valid_seen <= kern_valid;
      available_seen <= available;
      last_seen <= kern_last;
    end
  end

  // Kernel port register, enabled by kern_ready at the pin
  logic kern_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kern_valid_q <= 1'b0;
    end else if (!kern_valid_q || kern_ready) begin
      kern_valid_q <= available;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kern_last <= 1'b0;
    end else if (!kern_valid_q || kern_ready) begin
      kern_last <= buffer_last[consumed[COUNT_W-2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!kern_valid_q || kern_ready) begin
      kern_data <= buffer_data[consumed[COUNT_W-2:0]];
    end
  end

  assign kern_valid = kern_valid_q & rst_n;

  // Stall flag for STATUS
  // Set it from the sampling registers rather than from kern_ready, because the pin may drive only the port
  // register's enable and already ends the top's worst paths. A stall wins over a start on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_stalled <= 1'b0;
    end else if (valid_seen && !ready_seen) begin
      stream_stalled <= 1'b1;
    end else if (start_accepted) begin
      stream_stalled <= 1'b0;
    end
  end

  // Read-back response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_busy <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      if (grant_readback) begin
        readback_busy <= 1'b1;
      end else if (!readback_pending) begin
        readback_busy <= 1'b0;
      end
      readback_valid <= tag_readback;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_readback) begin
      if (!tag_set_valid) begin
        readback_data <= '0;
      end else if (tag_high) begin
        readback_data <= read_data[2*COEF_W +: 2*COEF_W];
      end else begin
        readback_data <= read_data[0 +: 2*COEF_W];
      end
    end
  end

  // Check roles and update order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(kern_a_ce && kern_a_we && current_a));
      assert (!(kern_b_ce && kern_b_we && !current_a));
      assert (coef_valid == fetch_valid);
      assert (!(swap && stream_busy));
      assert (!(swap && resend_start));
      assert (!(first_word_due && kern_valid_q));
    end
  end

endmodule
