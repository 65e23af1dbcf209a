// Snapshot sequencer

module xte_control
  import xte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_taken,
  output logic               start_accepted,
  input  logic               continuous,
  input  logic [SCALE_W-1:0] scale,
  input  logic [MU_W-1:0]    mu,
  input  logic               capture_active,
  input  logic               capture_done,
  input  logic               capture_drop,
  input  logic               capture_restart,
  output logic               capture_start,
  input  logic               feeder_idle,
  input  logic               feeder_reading,
  input  logic               last_read,
  output logic               feed_start,
  input  logic               activate,
  input  logic               swap,
  output logic [SCALE_W-1:0] active_scale,
  output logic [MU_W-1:0]    active_mu,
  output logic               busy,
  output logic [7:0]         ignored_starts,
  output logic [7:0]         dropped_snapshots,
  output logic [7:0]         sets_completed
);

  // Run state
  logic       running;
  logic       first_wanted;
  logic       next_wanted;
  logic       feed_waiting;
  logic [1:0] in_flight;
  logic       pending_valid;
  logic       capture_wanted;
  logic       run_done;

  assign start_accepted = start_taken & ~running;
  assign capture_wanted = first_wanted | (next_wanted & continuous);
  assign capture_start = running & capture_wanted & ~capture_active & ~pending_valid & ~feeder_reading & ~feed_waiting;
  assign feed_start = feed_waiting & feeder_idle;
  assign run_done = ~capture_wanted & ~capture_active & ~feed_waiting & in_flight == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_wanted <= 1'b0;
      next_wanted <= 1'b0;
    end else begin
      if (start_accepted) begin
        running <= 1'b1;
        first_wanted <= 1'b1;
      end else if (running && run_done) begin
        running <= 1'b0;
      end
      if (capture_start) begin
        first_wanted <= 1'b0;
      end

      // Follow-up capture in continuous mode, dropped once continuous is cleared
      if (capture_start || !continuous) begin
        next_wanted <= 1'b0;
      end else if (last_read) begin
        next_wanted <= 1'b1;
      end
    end
  end

  // Snapshots between capture and swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_waiting <= 1'b0;
      in_flight <= '0;
    end else begin
      if (capture_done) begin
        feed_waiting <= 1'b1;
      end else if (feed_start) begin
        feed_waiting <= 1'b0;
      end
      in_flight <= in_flight + 2'(capture_done) - 2'(swap);
    end
  end

  // Pending and active SCALE and MU
  logic [SCALE_W-1:0] pending_scale;
  logic [MU_W-1:0]    pending_mu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_scale <= '0;
      pending_mu <= '0;
      active_scale <= '0;
      active_mu <= '0;
    end else begin
      if (capture_start || capture_restart) begin
        pending_valid <= 1'b1;
        pending_scale <= scale;
        pending_mu <= mu;
      end else if (capture_drop) begin
        pending_valid <= 1'b0;
      end else if (activate) begin
        pending_valid <= 1'b0;
      end
      if (activate) begin
        active_scale <= pending_scale;
        active_mu <= pending_mu;
      end
    end
  end

  // Status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignored_starts <= '0;
      dropped_snapshots <= '0;
      sets_completed <= '0;
    end else begin
      if (start_taken && running && ignored_starts != 8'hFF) begin
        ignored_starts <= ignored_starts + 1'b1;
      end
      if (capture_drop && dropped_snapshots != 8'hFF) begin
        dropped_snapshots <= dropped_snapshots + 1'b1;
      end
      if (swap) begin
        sets_completed <= sets_completed + 1'b1;
      end
    end
  end

  assign busy = running;

  // Check the pending copy
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(activate && !pending_valid));
      assert (!(capture_start && activate));
    end
  end

endmodule
