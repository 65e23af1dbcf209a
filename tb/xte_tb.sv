// Seward-XTE top-level testbench

`timescale 1ns/1ps

module xte_tb;

  import xte_pkg::*;
  import xte_ref_pkg::*;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] SCALE_ADDR = 12'h008;
  localparam logic [11:0] MU_ADDR = 12'h00C;
  localparam logic [11:0] KCMD_ADDR = 12'h010;
  localparam logic [11:0] READBACK_ADDR = 12'h800;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [1:0] ABORTED = 2'b01;

  // Clocks and resets
  real period_ns = 0.8889;
  real high_ns;
  real low_ns;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  longint cycle = 0;

  // Snapshot and kernel ports
  logic snap_valid = 1'b0;
  logic snap_last = 1'b0;
  logic [SNAP_W-1:0] snap_data = '0;
  logic snap_ready;
  logic kern_valid;
  logic kern_last;
  logic [WORD_W-1:0] kern_data;
  logic kern_ready = 1'b0;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // Scan, off outside the shift_entry run
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  xte_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .snap_valid(snap_valid),
    .snap_last(snap_last),
    .snap_data(snap_data),
    .snap_ready(snap_ready),
    .kern_valid(kern_valid),
    .kern_last(kern_last),
    .kern_data(kern_data),
    .kern_ready(kern_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generate clk and aclk from one process
  // Both edges are set in the same time step, so aclk flops see the same pre-edge values as clk flops. In shift
  // mode aclk follows clk.
  bit shift_clocks = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      aclk = shift_clocks ? 1'b1 : ~aclk;
      #(high_ns);
      clk = 1'b0;
      if (shift_clocks)
        aclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Hold assertions until both resets have acted
  // The design starts from an arbitrary state in gate-level and random-start runs, and its own checks mean nothing
  // before the synchronizers have cleared the logic.
  initial begin
    $assertoff;
    @(posedge clk);
    wait (rst_n === 1'b1 && aresetn === 1'b1);
    $asserton;
  end

  // Error reporting
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_test();
    foreach (resend_open[i])
      fail($sformatf("resend request written at cycle %0d was never served", resend_open[i]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Watchdog
  longint watchdog_limit = 40000;
  longint watchdog_base = 0;

  always @(posedge clk)
    if (cycle - watchdog_base > watchdog_limit) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_test();
    end

  // Register shadow and SCALE/MU history

  int shadow_scale = 0;
  int shadow_mu = 0;
  bit shadow_continuous = 0;
  longint history_cycle [$];
  int history_scale [$];
  int history_mu [$];

  function automatic void record_params(longint when);
    history_cycle.push_back(when);
    history_scale.push_back(shadow_scale);
    history_mu.push_back(shadow_mu);
  endfunction

  // Collect every SCALE/MU pair held from start to now
  function automatic void find_candidates(snapshot_sums sums);
    int scale_at_start;
    int mu_at_start;
    scale_at_start = 0;
    mu_at_start = 0;
    foreach (history_cycle[i])
      if (history_cycle[i] <= sums.window_start) begin
        scale_at_start = history_scale[i];
        mu_at_start = history_mu[i];
      end
    sums.candidate_scale = {scale_at_start};
    sums.candidate_mu = {mu_at_start};
    foreach (history_cycle[i])
      if (history_cycle[i] > sums.window_start && history_cycle[i] <= sums.first_cycle) begin
        bit known;
        known = 0;
        foreach (sums.candidate_scale[k])
          if (sums.candidate_scale[k] == history_scale[i] && sums.candidate_mu[k] == history_mu[i])
            known = 1;
        if (!known) begin
          sums.candidate_scale.push_back(history_scale[i]);
          sums.candidate_mu.push_back(history_mu[i]);
        end
      end
  endfunction

  // Date an AXI reset from the next edge, because it falls after the edge that cycle counts
  always @(negedge aresetn) begin
    shadow_scale = 0;
    shadow_mu = 0;
    shadow_continuous = 0;
    record_params(cycle + 1);
  end

  // Snapshot driver

  beat_t beat_queue [$];
  bit last_queue [$];
  bit snap_refill = 0;
  int gap_percent = 0;
  int gap_max = 1;
  int long_gap_permille = 0;
  int snap_idle = 0;
  bit snap_taken = 0;

  function automatic beat_t random_beat();
    beat_t beat;
    for (int i = 0; i < SNAP_W / 32; i++)
      beat[32*i +: 32] = $urandom();
    return beat;
  endfunction

  function automatic beat_t uniform_beat(int code, int residual);
    beat_t beat;
    logic [9:0] symbol;
    symbol = {8'(residual), 2'(code)};
    for (int i = 0; i < LANES * SYMBOLS; i++)
      beat[10*i +: 10] = symbol;
    return beat;
  endfunction

  // Queue beats with snap_last at last_index; -1 sends all beats without it
  function automatic void push_frame(int length, int last_index, int code = -1, int residual = 0);
    for (int b = 0; b < length; b++) begin
      beat_queue.push_back((code < 0) ? random_beat() : uniform_beat(code, residual));
      last_queue.push_back(b == last_index);
    end
  endfunction

  function automatic void push_good(int code = -1, int residual = 0);
    push_frame(BEATS, BEATS - 1, code, residual);
  endfunction

  always @(negedge clk) begin
    if (snap_valid && snap_taken) begin
      void'(beat_queue.pop_front());
      void'(last_queue.pop_front());
      snap_valid = 1'b0;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        snap_idle = $urandom_range(gap_max, 1);
      if (long_gap_permille > 0 && $urandom_range(999) < long_gap_permille)
        snap_idle = $urandom_range(300, 60);
    end
    if (snap_refill && beat_queue.size() < BEATS)
      push_good();
    if (!snap_valid) begin
      if (snap_idle > 0)
        snap_idle--;
      else if (beat_queue.size() > 0) begin
        snap_valid = 1'b1;
        snap_data = beat_queue[0];
        snap_last = last_queue[0];
      end
    end
    if (!snap_valid) begin
      snap_data = random_beat();
      snap_last = 1'($urandom());
    end
    snap_taken = snap_valid && snap_ready;
  end

  // Kernel port driver

  // Mode 4 leaves kern_ready to the run
  int kern_mode = 0;
  int kern_stall = 0;

  always @(negedge clk) begin
    case (kern_mode)
      0: kern_ready = 1'b1;
      1: kern_ready = ($urandom_range(99) < 70);
      3: kern_ready = 1'b0;
      4: ;
      default: begin
        if (kern_stall > 0) begin
          kern_stall--;
          kern_ready = 1'b0;
        end else begin
          if ($urandom_range(999) < 8)
            kern_stall = $urandom_range(400, 40);
          kern_ready = ($urandom_range(99) < 60);
        end
      end
    endcase
  end

  // Snapshot monitor

  beat_t capture_beats [BEATS];
  int capture_index = 0;
  bit capture_discard = 0;
  longint capture_first_cycle = 0;
  longint ready_rise_cycle = 0;
  longint capture_end_cycle = 0;
  longint start_write_cycle = 0;
  bit snap_ready_before = 0;
  int captures_started = 0;
  int expected_dropped = 0;
  int good_snapshots = 0;
  snapshot_sums pending_sums [$];

  function automatic void clear_capture();
    capture_index = 0;
    capture_discard = 0;
    pending_sums.delete();
    expected_dropped = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || scan_mode)
      clear_capture();
    else begin
      if (snap_ready && !snap_ready_before)
        ready_rise_cycle = cycle;
      if (snap_valid && snap_ready) begin
        if (capture_discard) begin
          if (snap_last) begin
            capture_discard = 0;
            capture_end_cycle = cycle;
          end
        end else begin
          if (capture_index == 0) begin
            capture_first_cycle = cycle;
            captures_started++;
          end
          capture_beats[capture_index] = snap_data;
          if (snap_last && capture_index < BEATS - 1) begin
            expected_dropped++;
            capture_index = 0;
            capture_end_cycle = cycle;
          end else if (capture_index == BEATS - 1) begin
            if (snap_last) begin
              snapshot_sums sums;
              sums = new();
              sums.compute(capture_beats);
              sums.first_cycle = capture_first_cycle;
              sums.window_start = ((ready_rise_cycle > capture_end_cycle) ? ready_rise_cycle : capture_end_cycle) - 16;

              // No capture starts before its start write, so earlier writes are settled
              if (sums.window_start < start_write_cycle)
                sums.window_start = start_write_cycle;
              pending_sums.push_back(sums);
              good_snapshots++;
            end else begin
              expected_dropped++;
              capture_discard = shadow_continuous;
            end
            capture_index = 0;
            capture_end_cycle = cycle;
          end else
            capture_index++;
        end
      end
    end
    snap_ready_before = snap_ready;
  end

  // Resend requests and the streams that serve them

  // A request counts from the write handshake and reaches clk within RESEND_HANDOFF cycles, by the start handoff.
  // A stream that starts within SWAP_WINDOW cycles of the handshake may or may not serve it, so such a request
  // is kept as maybe served until the next stream.
  localparam int RESEND_HANDOFF = 4;
  localparam int RESEND_BOUND = 92;
  localparam int SWAP_WINDOW = 12;
  localparam int PASS2_FIRST_READ = 256 + 2 + LEAD_IN + BEATS;

  longint resend_open [$];
  longint resend_maybe [$];
  int resend_streams = 0;
  int resend_dropped = 0;
  longint stream_offer [$];
  longint stream_end [$];
  longint stream_first_beat [$];
  bit stream_repeat [$];

  function automatic void clear_resend();
    resend_open.delete();
    resend_maybe.delete();
  endfunction

  function automatic bit resend_owed();
    return resend_open.size() > 0 || resend_maybe.size() > 0;
  endfunction

  // Settle the requests that a stream offered at this cycle serves
  function automatic void settle_resend(longint offer, bit resent);
    longint still_open [$];
    bit caused;
    caused = resend_maybe.size() > 0;
    foreach (resend_open[i])
      if (resend_open[i] < offer - 2)
        caused = 1;
    if (resent && !caused)
      fail("stream repeats the current set with no resend request");
    resend_maybe.delete();
    foreach (resend_open[i])
      if (resend_open[i] >= offer)
        still_open.push_back(resend_open[i]);
      else if (resend_open[i] >= offer - SWAP_WINDOW)
        resend_maybe.push_back(resend_open[i]);
    resend_open = still_open;
  endfunction

  // Kernel monitor and scoreboard

  class readback_entry;
    longint start_cycle;
    kernel_set sets [$];
  endclass

  int kern_index = 0;
  bit set_started = 0;
  bit set_decided = 0;
  bit set_repeat = 0;
  bit set_mismatch = 0;
  longint set_first_cycle = 0;
  kernel_set candidates [$];
  kernel_set current_set;
  readback_entry readback_history [$];
  int sets_received = 0;
  int sets_since_reset = 0;
  longint snapshot_cycles_max = 0;
  longint stream_cycles_max = 0;
  word_t received_words [$];

  function automatic void push_zero_set();
    readback_entry entry;
    kernel_set zero;
    entry = new();
    entry.start_cycle = cycle;
    zero = new();
    entry.sets.push_back(zero);
    readback_history.push_back(entry);
  endfunction

  function automatic void clear_kernel();
    kern_index = 0;
    set_started = 0;
    set_decided = 0;
    set_repeat = 0;
    candidates.delete();
    current_set = null;
    sets_since_reset = 0;
    clear_resend();
    if (stream_end.size() > 0 && stream_end[stream_end.size() - 1] < 0)
      stream_end[stream_end.size() - 1] = cycle;
  endfunction

  initial
    push_zero_set();

  // Decide between a new set and a resend stream once the candidates disagree
  // Several leading words are 0 in every set, because lanes 0 and 7 lack neighbors, so word 0 rarely decides.
  snapshot_sums stream_sums;
  readback_entry stream_entry;

  function automatic void decide(bit resent);
    kernel_set kept [$];
    set_decided = 1;
    set_repeat = resent;
    stream_repeat[stream_repeat.size() - 1] = resent;
    foreach (candidates[k])
      if ((candidates[k] == current_set) == resent)
        kept.push_back(candidates[k]);
    candidates = kept;
    if (resent) begin
      foreach (readback_history[i])
        if (readback_history[i] == stream_entry) begin
          readback_history.delete(i);
          break;
        end
    end else begin
      kept.delete();
      foreach (stream_entry.sets[k])
        if (stream_entry.sets[k] != current_set)
          kept.push_back(stream_entry.sets[k]);
      stream_entry.sets = kept;
      stream_first_beat[stream_first_beat.size() - 1] = stream_sums.first_cycle;
      if (set_first_cycle - stream_sums.first_cycle > snapshot_cycles_max)
        snapshot_cycles_max = set_first_cycle - stream_sums.first_cycle;
    end
    settle_resend(set_first_cycle, resent);
  endfunction

  function automatic void try_decide();
    bit any_fresh;
    bit any_resend;
    any_fresh = 0;
    any_resend = 0;
    foreach (candidates[k])
      if (candidates[k] == current_set)
        any_resend = 1;
      else
        any_fresh = 1;
    if (!set_decided && !(any_fresh && any_resend))
      decide(any_resend);
  endfunction

  // Mark the zero set as current once the core reset is released
  always @(posedge rst_n)
    push_zero_set();

  always @(posedge clk) begin
    if (!rst_n || scan_mode)
      clear_kernel();
    else begin

      // Start of a set or of a resend stream
      if (kern_valid && kern_index == 0 && !set_started) begin
        kernel_set fresh [$];
        fresh.delete();
        stream_sums = null;
        stream_entry = null;
        set_started = 1;
        set_decided = 0;
        set_repeat = 0;
        set_mismatch = 0;
        set_first_cycle = cycle;
        if (pending_sums.size() > 0) begin
          stream_sums = pending_sums[0];
          find_candidates(stream_sums);
          foreach (stream_sums.candidate_scale[k])
            fresh.push_back(next_set(stream_sums, current_set, stream_sums.candidate_scale[k],
                                     stream_sums.candidate_mu[k]));
          stream_entry = new();
          stream_entry.start_cycle = cycle;
          stream_entry.sets = fresh;
          if (current_set != null && resend_owed())
            stream_entry.sets.push_back(current_set);
          readback_history.push_back(stream_entry);
        end
        candidates = fresh;
        if (current_set != null)
          candidates.push_back(current_set);
        stream_offer.push_back(cycle);
        stream_end.push_back(-1);
        stream_repeat.push_back(0);
        stream_first_beat.push_back(-1);
        if (candidates.size() == 0)
          fail("kern_valid with no completed snapshot");
        else
          try_decide();
      end

      // Words of the set
      if (kern_valid && kern_ready) begin
        kernel_set matching [$];
        matching.delete();
        if (kern_last !== (kern_index == KERNEL_WORDS - 1))
          fail($sformatf("kern_last = %b on word %0d", kern_last, kern_index));
        received_words.push_back(kern_data);
        foreach (candidates[k])
          if (candidates[k].word(kern_index) === kern_data)
            matching.push_back(candidates[k]);
        if (matching.size() == 0 && candidates.size() > 0) begin
          if (!set_decided)
            decide(candidates[0] == current_set);
          if (!set_mismatch) begin
            if (set_repeat)
              fail($sformatf("resend stream word %0d: got %h, the current set has %h",
                             kern_index, kern_data, candidates[0].word(kern_index)));
            else
              fail($sformatf("set %0d word %0d: got %h, expected %h (SCALE %0d, MU %0d)",
                             sets_received, kern_index, kern_data, candidates[0].word(kern_index),
                             candidates[0].scale, candidates[0].mu));
          end
          set_mismatch = 1;
        end else begin
          candidates = matching;
          try_decide();
        end
        kern_index++;
        if (kern_index == KERNEL_WORDS) begin
          if (!set_decided)
            decide(0);
          stream_end[stream_end.size() - 1] = cycle;
          if (set_repeat)
            resend_streams++;
          else begin
            if (cycle - set_first_cycle + 1 > stream_cycles_max)
              stream_cycles_max = cycle - set_first_cycle + 1;
            if (candidates.size() > 0)
              current_set = candidates[0];
            if (pending_sums.size() > 0)
              void'(pending_sums.pop_front());
            sets_received++;
            sets_since_reset++;
          end
          kern_index = 0;
          set_started = 0;
          set_repeat = 0;
        end
      end
    end
  end

  // Check a read-back word against every set current during the access
  function automatic void check_readback(int index, logic [31:0] data, longint address_cycle, longint data_cycle);
    bit found;
    int first;
    found = 0;
    first = 0;
    foreach (readback_history[i])
      if (readback_history[i].start_cycle <= address_cycle - 8)
        first = i;
    for (int i = first; i < readback_history.size(); i++)
      if (readback_history[i].start_cycle <= data_cycle + 8)
        foreach (readback_history[i].sets[k])
          if (readback_history[i].sets[k].readback(index) === data)
            found = 1;
    if (!found)
      fail($sformatf("read-back of word %0d returned %h, which no set current at the time holds", index, data));
  endfunction

  // Stream stall flag, STATUS[4]

  // Track the values that the flag may hold after each clk edge (bit 0 of an entry for 0, bit 1 for 1)
  // A start clears the flag at one edge within RESEND_HANDOFF cycles of its write handshake, and a STATUS read shows
  // the flag as it was after an edge 1 to STATUS_LAG cycles before its address handshake. A read is checked only
  // where every such edge and start time gives the same value. The stall_set run measures the latency and fails
  // where it lies outside these bounds.
  localparam int STATUS_LAG = 6;
  localparam int AXI_SETTLE = 12;
  localparam int STALL_HISTORY = 4096;

  logic [1:0] stall_history [STALL_HISTORY];
  logic [1:0] stall_may = 2'b11;
  logic [1:0] stall_waiting = 2'b00;
  bit stall_window_certain = 0;
  longint stall_window_last = 0;
  longint stall_start_cycle = -1000;
  bit stall_idle = 0;
  bit stall_port = 0;
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  longint reset_release_cycle = 0;
  longint axi_release_cycle = -1000;
  longint stall_edges [$];
  int stall_reads_checked = 0;
  int stall_reads_open = 0;
  bit status_log = 0;
  longint status_log_cycle [$];
  logic [31:0] status_log_data [$];

  initial
    foreach (stall_history[i])
      stall_history[i] = 2'b11;

  function automatic logic [1:0] stall_step(logic [1:0] values, bit set);
    return (values != 2'b00 && set) ? 2'b10 : values;
  endfunction

  always @(posedge clk) begin
    longint now;
    logic [1:0] may;
    logic [1:0] waiting;
    now = cycle + 1;

    // Set by the stall of the previous edge
    may = stall_step(stall_may, stall_port);
    waiting = stall_step(stall_waiting, stall_port);

    // Clear by a start within its handoff, where a set at the same edge wins
    if (stall_waiting != 2'b00) begin
      may |= stall_port ? 2'b10 : 2'b01;
      if (now >= stall_window_last) begin
        if (!stall_window_certain)
          may |= waiting;
        waiting = 2'b00;
      end
    end

    // Clear by a core reset, from the second or third edge after rst_n falls to the second or third after it rises
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else if (reset_low_edges > 0) begin
      reset_high_edges++;
      if (reset_high_edges == 1)
        reset_release_cycle = now;
      if (reset_high_edges > 3)
        reset_low_edges = 0;
    end
    if (reset_low_edges >= 3 && reset_high_edges <= 2) begin
      may = stall_port ? 2'b11 : 2'b01;
      waiting = 2'b00;
      stall_idle = 1;
    end else if (reset_low_edges >= 2 && reset_high_edges <= 3)
      may |= stall_port ? 2'b11 : 2'b01;

    stall_may = may;
    stall_waiting = waiting;
    stall_history[now % STALL_HISTORY] = may | waiting;

    // Stall at this edge, which sets the flag at the next
    stall_port = kern_valid === 1'b1 && kern_ready === 1'b0;
    if (stall_port) begin
      stall_edges.push_back(now);
      if (stall_edges.size() > 100000)
        void'(stall_edges.pop_front());
    end
  end

  // Open the handoff of a start write
  // The start clears for certain only when the block was seen idle and the core has been out of reset for a while.
  function automatic void stall_start(longint handshake);
    stall_may |= stall_waiting;
    stall_waiting = stall_may;
    stall_may = 2'b00;
    stall_window_last = handshake + RESEND_HANDOFF;
    stall_window_certain = stall_idle && rst_n && reset_low_edges == 0 && handshake >= reset_release_cycle + 8;
    stall_idle = 0;
    stall_start_cycle = handshake;
  endfunction

  // An AXI reset may take a start in its handoff
  always @(negedge aresetn)
    stall_window_certain = 0;

  always @(posedge aresetn)
    axi_release_cycle = cycle;

  // Check STATUS[4] of a read against the flag's history
  function automatic void check_stall_read(longint address_cycle, logic [31:0] data);
    logic [1:0] values;
    if (status_log) begin
      status_log_cycle.push_back(address_cycle);
      status_log_data.push_back(data);
    end

    // A read that shows busy at 0 after the last start's handoff sees an idle block
    if (!data[0] && address_cycle >= stall_start_cycle + RESEND_HANDOFF + STATUS_LAG)
      stall_idle = 1;

    if (address_cycle <= STATUS_LAG || cycle - address_cycle >= STALL_HISTORY - STATUS_LAG) begin
      stall_reads_open++;
      return;
    end
    values = 2'b00;
    for (longint edge_index = address_cycle - STATUS_LAG; edge_index < address_cycle; edge_index++)
      values |= stall_history[edge_index % STALL_HISTORY];

    // The status register may still hold its reset value just after an AXI reset
    if (address_cycle <= axi_release_cycle + AXI_SETTLE)
      values |= 2'b01;
    if (values == 2'b01 || values == 2'b10) begin
      stall_reads_checked++;
      if (data[4] !== values[1])
        fail($sformatf("STATUS[4] %b in a read with its address handshake at cycle %0d, expected %b (STATUS %h)",
                       data[4], address_cycle, values[1], data));
    end else
      stall_reads_open++;
  endfunction

  // AXI4-Lite master

  longint write_handshake_cycle = 0;
  int axi_response_delay = 0;
  semaphore write_lock = new(1);
  semaphore read_lock = new(1);

  // Move to the middle of the next aclk cycle
  task automatic axi_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  // Serialize each channel between processes
  // Each transfer runs in a fork of its own, so that the simulator compiles it apart from the caller's process
  // instead of copying it into one function with every call site. The simulator starts the branch at once and resumes
  // the caller as soon as it ends, so no edge or ordering moves. The first aclk step is taken ahead of the fork, so
  // that the branch starts at a falling clk edge, clear of every rising edge, even where a fork starts later in the
  // time step.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_lock.get(1);
    axi_step();
    fork
      axi_write_once(address, data, strobe, response);
    join
    write_lock.put(1);
    if (response === DECERR)
      fail($sformatf("write to %h answered DECERR", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint address_cycle);
    read_lock.get(1);
    axi_step();
    fork
      axi_read_once(address, data, response, address_cycle);
    join
    read_lock.put(1);
    if (response === DECERR)
      fail($sformatf("read of %h answered DECERR", address));
    if (address[11:2] == STATUS_ADDR[11:2] && response === OKAY)
      check_stall_read(address_cycle, data);
  endtask

  task automatic axi_write_once(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    logic [1:0] response_seen;
    longint handshake;
    int wait_count;

    response = ABORTED;
    if (!aresetn)
      return;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    wait_count = 0;
    while (!(address_done && data_done)) begin
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      axi_step();
      if (!aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (address_now) begin
        s_axi_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        data_done = 1;
      end
      if (++wait_count > 1000) begin
        fail($sformatf("write to %h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    handshake = cycle;
    write_handshake_cycle = handshake;
    if (address == CTRL_ADDR && strobe[0] && data[0]) begin
      start_write_cycle = handshake;
      stall_start(handshake);
    end

    // A resend with no current set or during a core reset is dropped
    if (address == KCMD_ADDR && strobe[0] && data[0]) begin
      if (rst_n && (sets_since_reset > 0 || set_started))
        resend_open.push_back(handshake);
      else
        resend_dropped++;
    end
    s_axi_awaddr = 12'($urandom());
    s_axi_wdata = $urandom();

    // Collect the response
    repeat (axi_response_delay) begin
      axi_step();
      if (!aresetn)
        return;
    end
    s_axi_bready = 1'b1;
    wait_count = 0;
    do begin
      response_now = s_axi_bvalid && s_axi_bready;
      response_seen = s_axi_bresp;
      axi_step();
      if (!aresetn) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (++wait_count > 1000) begin
        fail($sformatf("no write response from %h", address));
        s_axi_bready = 1'b0;
        return;
      end
    end while (!response_now);
    s_axi_bready = 1'b0;
    response = response_seen;
    if (response === SLVERR && address == KCMD_ADDR)
      foreach (resend_open[i])
        if (resend_open[i] == handshake) begin
          resend_open.delete(i);
          break;
        end

    // Follow the registers
    if (response === OKAY) begin
      case (address)
        CTRL_ADDR: if (strobe[0]) shadow_continuous = data[1];
        SCALE_ADDR: begin
          if (strobe[0]) shadow_scale[7:0] = data[7:0];
          if (strobe[1]) shadow_scale[15:8] = data[15:8];
          record_params(handshake);
        end
        MU_ADDR: begin
          if (strobe[0]) shadow_mu = int'(data[2:0]);
          record_params(handshake);
        end
        default: ;
      endcase
    end
  endtask

  task automatic axi_read_once(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output longint address_cycle);
    bit address_now;
    bit data_now;
    logic [31:0] data_seen;
    logic [1:0] response_seen;
    int wait_count;

    response = ABORTED;
    data = '0;
    address_cycle = cycle;
    if (!aresetn)
      return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_count = 0;
    do begin
      address_now = s_axi_arvalid && s_axi_arready;
      axi_step();
      if (!aresetn) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (++wait_count > 1000) begin
        fail($sformatf("read of %h not accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!address_now);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom());
    address_cycle = cycle;

    repeat (axi_response_delay) begin
      axi_step();
      if (!aresetn)
        return;
    end
    s_axi_rready = 1'b1;
    wait_count = 0;
    do begin
      data_now = s_axi_rvalid && s_axi_rready;
      data_seen = s_axi_rdata;
      response_seen = s_axi_rresp;
      axi_step();
      if (!aresetn) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (++wait_count > 1000) begin
        fail($sformatf("no read data from %h", address));
        s_axi_rready = 1'b0;
        return;
      end
    end while (!data_now);
    s_axi_rready = 1'b0;
    data = data_seen;
    response = response_seen;
  endtask

  // Register access helpers
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write %h to %h (wstrb %b): response %b, expected %b", data, address, strobe, response, expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    longint address_cycle;
    axi_read(address, data, response, address_cycle);
    if (response !== expected)
      fail($sformatf("read of %h: response %b, expected %b", address, response, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    // Leave STATUS[4] to the stall check of every STATUS read
    if (address[11:2] == STATUS_ADDR[11:2])
      mask[4] = 1'b0;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_checked_word(int index);
    logic [31:0] data;
    logic [1:0] response;
    longint address_cycle;
    axi_read(READBACK_ADDR + 12'(4 * index), data, response, address_cycle);
    if (response === ABORTED)
      return;
    if (response !== OKAY)
      fail($sformatf("read-back of word %0d: response %b", index, response));
    else
      check_readback(index, data, address_cycle, cycle);
  endtask

  task automatic set_params(int scale, int mu);
    write_register(SCALE_ADDR, 32'(scale));
    write_register(MU_ADDR, 32'(mu));
  endtask

  task automatic start_run(bit continuous);
    write_register(CTRL_ADDR, {30'd0, continuous, 1'b1}, 4'b0001);
  endtask

  function automatic logic [31:0] expected_status(bit busy, bit resend_pending = 0);
    logic [7:0] dropped;
    dropped = (expected_dropped > 255) ? 8'd255 : 8'(expected_dropped);
    return {8'(sets_since_reset), dropped, 8'h00, 4'd0, resend_pending, 1'b0, current_set != null, busy};
  endfunction

  // Check STATUS when idle; ignored starts only when the caller knows them
  task automatic check_status_idle(int ignored = -1);
    logic [31:0] mask;
    logic [31:0] expected;
    mask = (ignored < 0) ? 32'hFFFF_00FF : 32'hFFFF_FFFF;
    expected = expected_status(0);
    if (ignored >= 0)
      expected[15:8] = 8'(ignored);
    expect_register(STATUS_ADDR, expected, mask);
  endtask

  // Wait until the run has ended and every completed snapshot has streamed
  task automatic wait_idle(int limit = 6000);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      read_register(STATUS_ADDR, status);
      if (!status[0] && pending_sums.size() == 0 && !set_started && capture_index == 0)
        break;
      if (cycle > deadline) begin
        fail($sformatf("not idle after %0d cycles (STATUS %h, %0d sets pending, beat %0d)",
                       limit, status, pending_sums.size(), capture_index));
        break;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sets(int count, int limit = 8000);
    longint deadline;
    deadline = cycle + limit;
    while (sets_received < count && cycle < deadline)
      @(negedge clk);
    if (sets_received < count)
      fail($sformatf("only %0d of %0d sets after %0d cycles", sets_received, count, limit));
  endtask

  task automatic wait_captures(int count, int limit = 8000);
    longint deadline;
    deadline = cycle + limit;
    while (captures_started < count && cycle < deadline)
      @(negedge clk);
    if (captures_started < count)
      fail($sformatf("only %0d of %0d captures started after %0d cycles", captures_started, count, limit));
  endtask

  // Move to a random point between edges, clear of both
  task automatic random_phase();
    @(posedge clk);
    #(period_ns * (0.1 + 0.3 * real'($urandom_range(100)) / 100.0));
  endtask

  task automatic pulse_core_reset(int cycles);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int cycles);
    aresetn = 1'b0;
    #(2.0 * period_ns * cycles);
    aresetn = 1'b1;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_cycles(12);
    random_phase();
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(6);
  endtask

  // Reset and protocol assertions

  int core_low_edges = 0;
  int axi_low_edges = 0;
  int writes_open = 0;
  int reads_open = 0;
  int kern_count = 0;

  always @(posedge clk)
    core_low_edges <= rst_n ? 0 : ((core_low_edges < 3) ? core_low_edges + 1 : 3);

  always @(posedge aclk)
    axi_low_edges <= aresetn ? 0 : ((axi_low_edges < 3) ? axi_low_edges + 1 : 3);

  always @(posedge aclk)
    if (!aresetn || axi_low_edges > 0 || scan_mode) begin
      writes_open <= 0;
      reads_open <= 0;
    end else begin
      writes_open <= writes_open + int'(s_axi_awvalid && s_axi_awready) - int'(s_axi_bvalid && s_axi_bready);
      reads_open <= reads_open + int'(s_axi_arvalid && s_axi_arready) - int'(s_axi_rvalid && s_axi_rready);
    end

  always @(posedge clk)
    if (!rst_n || scan_mode)
      kern_count <= 0;
    else if (kern_valid && kern_ready)
      kern_count <= (kern_last || kern_count == KERNEL_WORDS - 1) ? 0 : kern_count + 1;

  core_reset_quiet: assert property (@(posedge clk) (!rst_n && core_low_edges >= 2) |-> (!snap_ready && !kern_valid))
    else fail($sformatf("snap_ready %b kern_valid %b while rst_n is low", snap_ready, kern_valid));

  axi_reset_quiet: assert property (@(posedge aclk) disable iff (scan_mode)
                                    (!aresetn && axi_low_edges >= 2)
                                    |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
    else fail("AXI handshake output high while aresetn is low");

  kern_last_position: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
                                       (kern_valid && kern_ready) |-> (kern_last == (kern_count == KERNEL_WORDS - 1)))
    else fail($sformatf("kern_last %b on stream word %0d", kern_last, kern_count));

  kern_hold: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
                              (kern_valid && !kern_ready) |=> (kern_valid && $stable(kern_data) && $stable(kern_last)))
    else fail("kern_valid dropped or kern_data changed before kern_ready");

  write_ready_pair: assert property (@(posedge aclk) disable iff (!aresetn || scan_mode)
                                     (s_axi_awready || s_axi_wready)
                                     |-> (s_axi_awready && s_axi_wready && s_axi_awvalid && s_axi_wvalid))
    else fail("awready and wready not raised together for a complete write");

  write_response_hold: assert property (@(posedge aclk) disable iff (!aresetn || scan_mode)
                                        (s_axi_bvalid && !s_axi_bready) |=> (s_axi_bvalid && $stable(s_axi_bresp)))
    else fail("bvalid dropped or bresp changed before bready");

  read_data_hold: assert property (@(posedge aclk) disable iff (!aresetn || scan_mode)
                                   (s_axi_rvalid && !s_axi_rready)
                                   |=> (s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp)))
    else fail("rvalid dropped or rdata changed before rready");

  write_response_owed: assert property (@(posedge aclk) disable iff (!aresetn || axi_low_edges > 0 || scan_mode)
                                        s_axi_bvalid |-> (writes_open > 0))
    else fail("bvalid without an outstanding write");

  read_data_owed: assert property (@(posedge aclk) disable iff (!aresetn || axi_low_edges > 0 || scan_mode)
                                   s_axi_rvalid |-> (reads_open > 0))
    else fail("rvalid without an outstanding read");

  read_address_idle: assert property (@(posedge aclk) disable iff (!aresetn || scan_mode)
                                      s_axi_arready |-> (s_axi_arvalid && reads_open == 0))
    else fail("arready with a read outstanding or no read address");

  // Runs

  task automatic run_continuous(int snapshots);
    int first;
    first = captures_started;
    start_run(1);
    wait_captures(first + snapshots, 4000 * snapshots);
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    wait_idle(8000);
  endtask

  task automatic report_figures();
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles_max);
    $display("FIGURE stream_cycles %0d", stream_cycles_max);
  endtask

  task automatic test_workload();
    watchdog_limit = 9000;
    reset_both();
    set_params($urandom_range(16'hFFFF, 16'h1000), $urandom_range(7));
    snap_refill = 1;
    kern_mode = 0;
    $display("workload: continuous mode, 5 snapshots, bus valid, kernel port ready");
    run_continuous(5);
    snap_refill = 0;
    check_status_idle(0);
    if (sets_received != 5)
      fail($sformatf("%0d sets, expected 5", sets_received));
    $display("workload: %0d sets checked", sets_received);
    report_figures();
  endtask

  task automatic test_backpressure();
    watchdog_limit = 20000;
    reset_both();
    set_params($urandom_range(16'hFFFF, 16'h1000), $urandom_range(7));
    snap_refill = 1;
    kern_mode = 2;
    $display("backpressure: continuous mode, kern_ready random with long stalls");
    run_continuous(4);
    snap_refill = 0;
    check_status_idle(0);
    if (sets_received != 4)
      fail($sformatf("%0d sets, expected 4", sets_received));
    beat_queue.delete();
    last_queue.delete();
    held_swap_continuous();
    $display("backpressure: %0d sets checked", sets_received);
  endtask

  // Poll STATUS until busy is 0
  task automatic wait_not_busy(int limit);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      read_register(STATUS_ADDR, status);
      if (!status[0])
        break;
      if (cycle > deadline) begin
        fail($sformatf("STATUS.busy still 1 after %0d cycles", limit));
        break;
      end
    end
  endtask

  // One-shot run held at its swap, then CTRL.continuous set without a start
  // The run's only pass 2 ended before the write, so nothing may start a capture.
  task automatic held_swap_continuous();
    logic [31:0] status;
    int captures;
    int sets;
    bit ready_seen;
    sets = sets_received;

    $display("backpressure: one-shot set held on the kernel port, next one-shot run held at its swap");
    kern_mode = 3;
    push_good();
    start_run(0);
    wait_captures(captures_started + 1, 2000);
    wait_not_busy(3000);
    push_good();
    start_run(0);
    wait_captures(captures_started + 1, 2000);
    wait_cycles(BEATS + 2 * (BEATS + LEAD_IN) + 400);
    read_register(STATUS_ADDR, status);
    if (!status[0])
      fail("run ended although its swap waits for the previous set's kern_last");

    $display("backpressure: CTRL.continuous written 1 without a start while the run waits");
    captures = captures_started;
    push_good();
    write_register(CTRL_ADDR, 32'h0000_0002, 4'b0001);
    ready_seen = 0;
    repeat (300) begin
      @(negedge clk);
      ready_seen |= snap_ready;
    end
    if (ready_seen || captures_started != captures)
      fail("capture started after CTRL.continuous was set with no pass ending in continuous mode");

    $display("backpressure: kernel port released, the run ends after its own set");
    kern_mode = 0;
    wait_sets(sets + 2, 2000);
    wait_not_busy(1000);
    wait_cycles(300);
    if (captures_started != captures || sets_received != sets + 2)
      fail($sformatf("%0d captures and %0d sets after the held run, expected 0 and 2",
                     captures_started - captures, sets_received - sets));
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    check_status_idle(0);
    beat_queue.delete();
    last_queue.delete();
  endtask

  task automatic test_stalls();
    watchdog_limit = 12000;
    reset_both();
    set_params($urandom_range(16'hFFFF, 16'h1000), $urandom_range(7));
    snap_refill = 1;
    gap_percent = 30;
    gap_max = 12;
    long_gap_permille = 4;
    kern_mode = 1;
    $display("stalls: continuous mode, snap_valid with random gaps");
    run_continuous(3);
    snap_refill = 0;
    check_status_idle(0);
    if (sets_received != 3)
      fail($sformatf("%0d sets, expected 3", sets_received));
    $display("stalls: %0d sets checked", sets_received);
  endtask

  task automatic one_shot_good(int code = -1, int residual = 0);
    int expected;
    expected = sets_received + 1;
    push_good(code, residual);
    start_run(0);
    wait_idle();
    if (sets_received != expected)
      fail($sformatf("%0d sets after a good one-shot snapshot, expected %0d", sets_received, expected));
  endtask

  task automatic one_shot_dropped(int length, int last_index);
    int dropped;
    int sets;
    dropped = expected_dropped;
    sets = sets_received;
    push_frame(length, last_index);
    start_run(0);
    wait_idle();
    if (expected_dropped != dropped + 1 || sets_received != sets)
      fail("dropped one-shot snapshot not seen as one drop");
    check_status_idle(0);
  endtask

  task automatic test_framing();
    int sets;
    watchdog_limit = 24000;
    reset_both();
    set_params(16'h8000, 1);
    kern_mode = 0;

    $display("framing: one-shot, early snap_last on beat 100");
    one_shot_dropped(101, 100);
    $display("framing: one-shot, good snapshot after an early snap_last");
    one_shot_good();
    $display("framing: one-shot, snap_last on beat 0");
    one_shot_dropped(1, 0);
    $display("framing: one-shot, missing snap_last");
    one_shot_dropped(BEATS, -1);
    $display("framing: one-shot, good snapshot after a missing snap_last");
    one_shot_good();
    check_status_idle(0);

    $display("framing: continuous, early, good, missing, good, early on beat 254, good");
    sets = sets_received;
    push_frame(51, 50);
    push_good();
    push_frame(BEATS, -1);
    push_frame(20, 19);
    push_good();
    push_frame(255, 254);
    push_good();
    run_continuous(6);
    if (sets_received != sets + 3)
      fail($sformatf("%0d sets in continuous framing, expected 3", sets_received - sets));
    if (expected_dropped != 6)
      fail($sformatf("bench counted %0d drops, expected 6", expected_dropped));
    check_status_idle(0);
    if (beat_queue.size() != 0)
      fail($sformatf("%0d beats left unaccepted", beat_queue.size()));
  endtask

  task automatic test_extremes();
    watchdog_limit = 16000;
    reset_both();
    kern_mode = 1;

    $display("extremes: saturate to +32767 with MU 0, SCALE 65535");
    set_params(16'hFFFF, 0);
    one_shot_good(0, -128);
    $display("extremes: saturate to -32768 with MU 0");
    one_shot_good(3, -128);
    $display("extremes: c = +32767 against h = -32768 with MU 2");
    set_params(16'hFFFF, 2);
    one_shot_good(0, -128);
    $display("extremes: MU 7 towards each limit");
    set_params(16'hFFFF, 7);
    one_shot_good(3, 127);
    one_shot_good(0, 127);
    $display("extremes: SCALE 0 with MU 7, then MU 0");
    set_params(0, 7);
    one_shot_good(0, -128);
    set_params(0, 0);
    one_shot_good();
    $display("extremes: random data, SCALE 65535 and 1");
    set_params(16'hFFFF, 7);
    one_shot_good();
    set_params(1, 1);
    one_shot_good();
    check_status_idle(0);
  endtask

  // Read random read-back words until stopped
  bit reader_enable = 0;
  int reader_count = 0;

  task automatic readback_reader();
    while (reader_enable) begin
      int index;
      index = $urandom_range(READBACK_WORDS + 15);
      read_checked_word(index);
      reader_count++;

      // Leave the read channel free for one cycle, or the test's own reads starve
      axi_step();
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [11:0] idle_address;
    logic [31:0] idle_data;
    logic [3:0] idle_strobe;
    logic [11:0] quiet_address [3] = '{MU_ADDR, SCALE_ADDR, CTRL_ADDR};
    logic [31:0] quiet_data [3] = '{32'hFFFF_FFFA, 32'hFFFF_4110, 32'h0000_0003};
    watchdog_limit = 30000;
    reset_both();
    kern_mode = 0;

    $display("regs: reset values and unmapped addresses");
    expect_register(CTRL_ADDR, 0);
    expect_register(STATUS_ADDR, 0);
    expect_register(SCALE_ADDR, 0);
    expect_register(MU_ADDR, 0);
    expect_register(12'h010, 0);
    expect_register(12'h7FC, 0);
    expect_register(READBACK_ADDR, 0);
    expect_register(12'hDFC, 0);
    expect_register(12'hE00, 0);
    expect_register(12'hFFC, 0);

    $display("regs: byte strobes");
    write_register(SCALE_ADDR, 32'hA5C3_1234, 4'b0001);
    expect_register(SCALE_ADDR, 32'h0000_0034);
    write_register(SCALE_ADDR, 32'h0000_5600, 4'b0010);
    expect_register(SCALE_ADDR, 32'h0000_5634);
    write_register(SCALE_ADDR, 32'hFFFF_0000, 4'b1100);
    expect_register(SCALE_ADDR, 32'h0000_5634);
    write_register(SCALE_ADDR, 32'h1234_BEEF, 4'b1111);
    expect_register(SCALE_ADDR, 32'h0000_BEEF);
    write_register(MU_ADDR, 32'hFFFF_FFFD, 4'b1111);
    expect_register(MU_ADDR, 32'h0000_0005);
    write_register(MU_ADDR, 32'h0000_0000, 4'b1110);
    expect_register(MU_ADDR, 32'h0000_0005);
    write_register(CTRL_ADDR, 32'h0000_0002, 4'b0001);
    expect_register(CTRL_ADDR, 32'h0000_0002);
    write_register(CTRL_ADDR, 32'h0000_0000, 4'b1110);
    expect_register(CTRL_ADDR, 32'h0000_0002);
    write_register(CTRL_ADDR, 32'h0000_0000, 4'b0001);
    expect_register(CTRL_ADDR, 32'h0000_0000);

    $display("regs: writes to read-only and unmapped addresses, KCMD with no set");
    write_register(STATUS_ADDR, 32'hFFFF_FFFF);
    write_register(12'h010, 32'hFFFF_FFFF);
    write_register(READBACK_ADDR, 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    expect_register(STATUS_ADDR, 0);
    expect_register(12'h010, 0);
    expect_register(READBACK_ADDR, 0);
    expect_register(SCALE_ADDR, 32'h0000_BEEF);

    $display("regs: start without wstrb[0] is not taken");
    push_good();
    write_register(CTRL_ADDR, 32'h0000_0001, 4'b1110);
    wait_cycles(40);
    if (captures_started != 0 || snap_ready)
      fail("start written without wstrb[0] started a capture");
    expect_register(STATUS_ADDR, 0);

    $display("regs: MU, SCALE and CTRL on the write channel with awvalid and wvalid low");
    idle_address = s_axi_awaddr;
    idle_data = s_axi_wdata;
    idle_strobe = s_axi_wstrb;
    s_axi_wstrb = 4'b1111;
    foreach (quiet_address[i]) begin
      s_axi_awaddr = quiet_address[i];
      s_axi_wdata = quiet_data[i];
      repeat (4)
        axi_step();
    end
    s_axi_awaddr = idle_address;
    s_axi_wdata = idle_data;
    s_axi_wstrb = idle_strobe;
    wait_cycles(40);
    if (captures_started != 0 || snap_ready)
      fail("write data offered without awvalid and wvalid started a capture");
    expect_register(MU_ADDR, 32'h0000_0005);
    expect_register(SCALE_ADDR, 32'h0000_BEEF);
    expect_register(CTRL_ADDR, 32'h0000_0000);
    expect_register(STATUS_ADDR, 0);

    $display("regs: one-shot run with starts while busy and read-back during the update and stream");
    start_run(0);
    wait_cycles(30);
    start_run(0);
    start_run(0);
    expect_register(CTRL_ADDR, 32'h0000_0000);
    reader_enable = 1;
    fork
      readback_reader();
    join_none
    wait_idle();
    wait_cycles(200);
    reader_enable = 0;
    wait_cycles(20);
    check_status_idle(2);
    for (int index = 0; index < READBACK_WORDS + 8; index++)
      read_checked_word(index);
    read_checked_word(1023);

    $display("regs: second one-shot with kern_ready random, read-back running");
    kern_mode = 1;
    set_params(16'h7FFF, 3);
    push_good();
    reader_enable = 1;
    fork
      readback_reader();
    join_none
    start_run(0);
    wait_idle();
    reader_enable = 0;
    wait_cycles(20);
    check_status_idle(2);
    $display("regs: %0d read-back words checked", reader_count + READBACK_WORDS + 9);

    for (int pass = 0; pass < 2; pass++) begin
      int first;
      $display("regs: SCALE and MU written during each capture, continuous, %s",
               pass ? "with backpressure" : "kernel port ready");
      kern_mode = pass ? 2 : 0;
      snap_refill = 1;
      first = captures_started;
      start_run(1);
      for (int n = 1; n <= 3; n++) begin
        wait_captures(first + n, 6000);
        wait_cycles(60);
        set_params($urandom_range(16'hFFFF), $urandom_range(7));
      end
      write_register(CTRL_ADDR, 32'h0, 4'b0001);
      wait_idle(9000);
      snap_refill = 0;
      beat_queue.delete();
      last_queue.delete();
    end
    check_status_idle(2);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    longint address_cycle;
    int okay_starts;
    int error_starts;
    int captures;
    watchdog_limit = 24000;
    reset_both();
    set_params(16'hC000, 2);
    kern_mode = 0;
    snap_refill = 1;

    $display("core_reset: rst_n alone in the middle of a continuous capture");
    start_run(1);
    wait_captures(2);
    wait_cycles(100);
    random_phase();
    rst_n = 1'b0;
    wait_cycles(4);
    expect_register(STATUS_ADDR, 32'h0000_0004);
    read_register(READBACK_ADDR + 12'h10, data, SLVERR);
    if (data !== 32'h0)
      fail($sformatf("read-back during core reset returned %h", data));
    write_register(CTRL_ADDR, 32'h0000_0001, 4'b0001, SLVERR);
    expect_register(CTRL_ADDR, 32'h0000_0002);
    write_register(SCALE_ADDR, 32'h0000_4000);
    expect_register(SCALE_ADDR, 32'h0000_4000);
    random_phase();
    rst_n = 1'b1;

    // Access in the first aclk cycle after the release
    fork
      read_register(STATUS_ADDR, status);
      write_register(MU_ADDR, 32'h3);
    join
    if (status[2] == 0 && status !== 32'h0)
      fail($sformatf("STATUS %h just after core reset, expected 0 or core_reset", status));
    wait_cycles(20);
    check_status_idle(0);
    if (snap_ready)
      fail("snap_ready high after core reset without a start");
    write_register(CTRL_ADDR, 32'h0, 4'b0001);

    $display("core_reset: rst_n during an outstanding read-back, starts written around the release");
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();
    push_good();
    start_run(0);
    wait_captures(captures_started + 1);
    wait_cycles(BEATS + 259 + 40);
    okay_starts = 0;
    error_starts = 0;
    captures = captures_started;
    fork
      begin
        axi_read(READBACK_ADDR + 12'h40, data, response, address_cycle);
        if (response === SLVERR) begin
          if (data !== 32'h0)
            fail($sformatf("SLVERR read-back returned data %h", data));
        end else if (response === OKAY)
          check_readback(16, data, address_cycle, cycle);
        else
          fail($sformatf("read-back across core reset: response %b", response));
      end
      begin
        do
          @(posedge aclk);
        while (!(s_axi_arvalid && s_axi_arready));
        #(period_ns * 0.3);
        pulse_core_reset(24);
      end
      begin
        @(negedge rst_n);
        push_good();
        wait_cycles(6);
        repeat (10) begin
          logic [1:0] start_response;
          axi_write(CTRL_ADDR, 32'h1, 4'b0001, start_response);
          if (start_response === OKAY)
            okay_starts++;
          else if (start_response === SLVERR)
            error_starts++;
          else
            fail($sformatf("start around core reset release: response %b", start_response));
        end
      end
    join
    $display("core_reset: %0d starts answered SLVERR and %0d OKAY around the release", error_starts, okay_starts);
    if (error_starts == 0)
      fail("no start was answered SLVERR during the core reset");
    wait_idle();
    if (okay_starts > 0) begin
      if (captures_started != captures + 1)
        fail($sformatf("%0d captures after %0d accepted starts, expected 1", captures_started - captures, okay_starts));
      check_status_idle(okay_starts - 1);
    end else if (captures_started != captures)
      fail("capture started although every start got SLVERR");

    $display("core_reset: rst_n in the middle of the stream");
    kern_mode = 1;
    set_params(16'hFFFF, 1);
    push_good();
    start_run(0);
    while (kern_count < 60)
      @(negedge clk);
    random_phase();
    pulse_core_reset(8);
    wait_cycles(10);
    if (pending_sums.size() != 0 || kern_valid)
      fail("set in flight survived the core reset");
    check_status_idle(0);
    $display("core_reset: next set starts at word 0 with h = 0");
    one_shot_good();
    one_shot_good();
    check_status_idle(0);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    longint address_cycle;
    int captures;
    watchdog_limit = 16000;
    reset_both();
    set_params(16'h9ABC, 3);
    kern_mode = 0;
    snap_refill = 1;

    $display("axi_reset: aresetn alone during an outstanding read-back while the updater is busy");
    start_run(1);
    wait_captures(1);
    wait_cycles(BEATS + 259 + 30);
    fork
      begin
        axi_read(READBACK_ADDR + 12'h20, data, response, address_cycle);
        if (response === OKAY) begin
          $display("axi_reset: note, the read-back was answered before the AXI reset");
          check_readback(8, data, address_cycle, cycle);
        end else if (response !== ABORTED)
          fail($sformatf("read-back before the AXI reset: response %b", response));
      end
      begin
        do
          @(posedge aclk);
        while (!(s_axi_arvalid && s_axi_arready));
        #(period_ns * 0.3);
        pulse_axi_reset(4);
      end
    join

    // Access another address in the first aclk cycle after the release
    expect_register(SCALE_ADDR, 0);
    expect_register(MU_ADDR, 0);
    expect_register(CTRL_ADDR, 0);
    read_checked_word(200);

    $display("axi_reset: the core finishes its snapshot and starts no other");
    captures = captures_started;
    wait_idle();
    wait_cycles(1200);
    if (captures_started != captures || sets_received != 1)
      fail($sformatf("%0d captures and %0d sets after the AXI reset, expected %0d and 1",
                     captures_started, sets_received, captures));
    check_status_idle(0);
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();

    $display("axi_reset: aresetn during a write response, then a one-shot run");
    fork
      begin
        axi_response_delay = 3;
        axi_write(SCALE_ADDR, 32'h1111, 4'hF, response);
        axi_response_delay = 0;
      end
      begin
        while (!(s_axi_bvalid))
          @(posedge aclk);
        random_phase();
        pulse_axi_reset(4);
      end
    join
    expect_register(SCALE_ADDR, 0);
    set_params(16'h5555, 4);
    one_shot_good();
    check_status_idle(0);
  endtask

  // Reach a random state, then apply one reset kind at its minimum length
  task automatic reset_kind(int kind);
    if (kind == 0)
      pulse_core_reset(8);
    else if (kind == 1)
      pulse_axi_reset(4);
    else
      fork
        pulse_core_reset(8);
        pulse_axi_reset(4);
      join
  endtask

  task automatic recover();
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    wait_idle(8000);
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();
    gap_percent = 0;
    long_gap_permille = 0;
    kern_mode = 0;
    set_params($urandom_range(16'hFFFF), $urandom_range(7));
    one_shot_good();
    check_status_idle();
  endtask

  task automatic test_reset_min();
    string kinds [3];
    kinds = '{"rst_n", "aresetn", "both resets"};
    watchdog_limit = 36000;
    reset_both();

    for (int kind = 0; kind < 3; kind++) begin
      $display("reset_min: %s at minimum length from a random state", kinds[kind]);
      set_params($urandom_range(16'hFFFF), $urandom_range(7));
      kern_mode = $urandom_range(2);
      gap_percent = $urandom_range(1) * 20;
      gap_max = 8;
      snap_refill = 1;
      start_run(1);
      wait_cycles($urandom_range(1500, 100));
      random_phase();
      reset_kind(kind);
      recover();
    end

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 4; offset++) begin
        $display("reset_min: %s in clk cycle %0d of a start handoff", kinds[kind], offset);
        push_good();
        fork
          begin
            logic [1:0] start_response;
            axi_write(CTRL_ADDR, 32'h1, 4'b0001, start_response);
          end
          begin
            do
              @(posedge aclk);
            while (!(s_axi_awvalid && s_axi_awready));
            repeat (offset)
              @(posedge clk);
            #(period_ns * 0.3);
            reset_kind(kind);
          end
        join
        wait_idle(8000);
        beat_queue.delete();
        last_queue.delete();
        recover();
      end
  endtask

  // Poll STATUS and one read-back word and check that they move consistently
  bit poller_enable = 0;

  task automatic status_poller();
    logic [31:0] status;
    logic [31:0] previous;
    read_register(STATUS_ADDR, previous);
    while (poller_enable) begin
      read_register(STATUS_ADDR, status);
      if (status[31:24] != previous[31:24] && status[31:24] != previous[31:24] + 8'd1)
        fail($sformatf("STATUS.sets moved from %0d to %0d", previous[31:24], status[31:24]));
      if (previous[1] && !status[1])
        fail("STATUS.set_valid fell without a core reset");
      if (status[31:24] == previous[31:24] + 8'd1 && !status[1])
        fail("STATUS.sets counted without set_valid");
      if (status[3] && !resend_owed())
        fail("STATUS.resend_pending with no resend request");
      previous = status;
      read_checked_word(5);
      axi_step();
    end
  endtask

  task automatic test_handoff();
    int writes;
    int captures;
    int ignored;
    watchdog_limit = 22000;
    reset_both();
    kern_mode = 0;
    ignored = 0;
    poller_enable = 1;
    fork
      status_poller();
    join_none

    for (int offset = 0; offset < 6; offset++) begin
      $display("handoff: run shifted by %0d clk cycles, starts written across the swap", offset);
      set_params($urandom_range(16'hFFFF), $urandom_range(7));
      snap_idle = offset;
      push_good();
      start_run(0);
      wait_captures(captures_started + 1);
      push_good();
      wait_cycles(BEATS + 2 * (BEATS + LEAD_IN) + 40 + offset);

      // Write starts until one is taken after the swap
      writes = 0;
      captures = captures_started;
      while (captures_started == captures && writes < 200) begin
        start_run(0);
        writes++;
      end
      wait_cycles(20);
      if (captures_started != captures + 1)
        fail($sformatf("%0d captures after %0d starts across the swap", captures_started - captures, writes));
      ignored += writes - 1;
      if (ignored > 255)
        ignored = 255;
      wait_idle();
      check_status_idle(ignored);
    end
    poller_enable = 0;
    wait_cycles(40);
  endtask

  // Model case files
  logic [15:0] case_count [0:0];
  logic [15:0] case_params [0:63];
  logic [SNAP_W-1:0] case_beats [0:32*BEATS-1];
  logic [WORD_W-1:0] case_words [0:32*KERNEL_WORDS-1];

  task automatic run_case(string name, bit continuous);
    int count;
    int first;
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_count[0] = '0;
    $readmemh({folder, "count.hex"}, case_count);
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "snapshots.hex"}, case_beats);
    $readmemh({folder, "kernels.hex"}, case_words);
    if ($isunknown(case_count[0]) || case_count[0] == 0 || case_count[0] > 32) begin
      fail($sformatf("case %s could not be read", name));
      return;
    end
    count = int'(case_count[0]);
    if (continuous)
      $display("cases: %s, %0d snapshots, continuous with SCALE and MU written during the previous capture", name, count);
    else
      $display("cases: %s, %0d snapshots, one-shot", name, count);

    // Start from a core reset so that the first set takes h = 0
    random_phase();
    pulse_core_reset(8);
    wait_cycles(6);
    received_words.delete();
    for (int n = 0; n < count; n++)
      for (int b = 0; b < BEATS; b++) begin
        beat_queue.push_back(case_beats[n * BEATS + b]);
        last_queue.push_back(b == BEATS - 1);
      end

    set_params(int'(case_params[0]), int'(case_params[1]));
    if (continuous) begin
      first = captures_started;
      start_run(1);
      for (int n = 1; n < count; n++) begin
        wait_captures(first + n);
        wait_cycles(40);
        set_params(int'(case_params[2 * n]), int'(case_params[2 * n + 1]));
      end
      wait_captures(first + count);
      write_register(CTRL_ADDR, 32'h0, 4'b0001);
      wait_idle(9000);
    end else
      for (int n = 0; n < count; n++) begin
        if (n > 0)
          set_params(int'(case_params[2 * n]), int'(case_params[2 * n + 1]));
        start_run(0);
        wait_idle();
      end

    // Compare with the model's sets
    if (received_words.size() != count * KERNEL_WORDS)
      fail($sformatf("case %s: %0d kernel words, expected %0d", name, received_words.size(), count * KERNEL_WORDS));
    foreach (received_words[i])
      if (i < count * KERNEL_WORDS && received_words[i] !== case_words[i]) begin
        fail($sformatf("case %s set %0d word %0d: got %h, file has %h", name, i / KERNEL_WORDS, i % KERNEL_WORDS,
                       received_words[i], case_words[i]));
        break;
      end
  endtask

  task automatic test_cases();
    watchdog_limit = 36000;
    reset_both();
    kern_mode = 0;
    run_case("single", 0);
    run_case("random", 0);
    run_case("extremes", 0);
    run_case("back_to_back", 1);
    run_case("scale_mu_change", 1);
    check_status_idle();
  endtask

  // Resend

  longint sweep_write [$];
  longint sweep_status_cycle [$];
  bit sweep_status_pending [$];
  int sweep_status_checks = 0;
  longint resend_latency_max = 0;
  int swap_served = 0;
  int swap_extra = 0;
  longint kern_seen_cycle = 0;

  always @(posedge clk)
    if (kern_valid)
      kern_seen_cycle <= cycle;

  function automatic int repeats_since(longint since);
    int count;
    count = 0;
    foreach (stream_offer[k])
      if (stream_repeat[k] && stream_offer[k] > since)
        count++;
    return count;
  endfunction

  function automatic int streams_since(longint since);
    int count;
    count = 0;
    foreach (stream_offer[k])
      if (stream_offer[k] > since)
        count++;
    return count;
  endfunction

  function automatic longint first_repeat_since(longint since);
    foreach (stream_offer[k])
      if (stream_repeat[k] && stream_offer[k] > since)
        return stream_offer[k];
    return -1;
  endfunction

  task automatic resend();
    write_register(KCMD_ADDR, 32'h1, 4'b0001);
  endtask

  task automatic expect_pending(bit value, string when);
    logic [31:0] status;
    read_register(STATUS_ADDR, status);
    if (status[3] !== value)
      fail($sformatf("STATUS.resend_pending %b %s, expected %b", status[3], when, value));
  endtask

  task automatic check_repeats(longint since, int expected, string what);
    if (repeats_since(since) != expected)
      fail($sformatf("%0d resend streams after %s, expected %0d", repeats_since(since), what, expected));
  endtask

  task automatic wait_offer(int limit = 400);
    longint deadline;
    deadline = cycle + limit;
    while (!kern_valid && cycle < deadline)
      @(negedge clk);
    if (!kern_valid)
      fail($sformatf("no kernel word offered within %0d cycles", limit));
  endtask

  // Wait until every request so far has had its time and the kernel port has been quiet for a while
  task automatic wait_resend_quiet(int limit = 4000);
    longint settle;
    longint deadline;
    settle = write_handshake_cycle + RESEND_HANDOFF + RESEND_BOUND + 8;
    deadline = cycle + limit;
    while ((cycle < settle || set_started || cycle < kern_seen_cycle + 16 || resend_open.size() > 0)
           && cycle < deadline)
      @(negedge clk);
    if (cycle >= deadline)
      fail($sformatf("kernel port still busy or %0d requests unserved after %0d cycles", resend_open.size(), limit));
  endtask

  // Write CTRL.start or KCMD.resend, and read STATUS once, the read starting a given number of clk cycles after
  // the write. The read channel is idle, so the read's address handshake follows its start at once. The offset
  // returned counts clk cycles from the write's handshake to the read's, and is negative for a read ahead of it.
  task automatic probe_status(bit resend_write, int distance, output longint offset, output logic [31:0] status);
    longint origin;
    logic [1:0] response;
    longint address_cycle;
    origin = cycle;
    status = 'x;
    address_cycle = 0;
    fork
      begin
        if (resend_write)
          resend();
        else
          start_run(0);
      end
      begin
        while (cycle < origin + distance)
          @(negedge clk);
        axi_read(STATUS_ADDR, status, response, address_cycle);
        if (response !== OKAY)
          fail($sformatf("STATUS read %0d cycles after a %s write began: response %b", distance,
                         resend_write ? "KCMD" : "CTRL", response));
      end
    join
    offset = address_cycle - write_handshake_cycle;
  endtask

  // A request reaches clk at the edge at which a start written the same way does
  // Seward-XTE interface, Kernel resend: the request crosses by the start's handoff, and STATUS[3] is 1 from the
  // edge at which it arrives, as STATUS.busy is from an accepted start. Both cross back by the status registers, so
  // a STATUS read at a given offset after the write shows busy after a start to an idle block exactly when it shows
  // resend_pending after a request that waits behind a held stream.
  task automatic check_resend_handoff();
    longint offset;
    logic [31:0] status;
    longint start_offset [$];
    bit start_busy [$];
    longint resend_offset [$];
    bit resend_seen [$];
    int compared;
    int zeros;
    int ones;
    longint first_one;

    // Starts of one-shot runs, each on an idle block with a good snapshot
    kern_mode = 0;
    for (int distance = 0; distance <= 16; distance++) begin
      push_good();
      probe_status(0, distance, offset, status);
      start_offset.push_back(offset);
      start_busy.push_back(status[0]);
      wait_idle();
    end

    // Requests behind a resend stream that kern_ready holds, each after the held stream's word 0
    for (int distance = 0; distance <= 16; distance++) begin
      kern_mode = 3;
      resend();
      wait_offer();
      wait_cycles(8);
      expect_pending(0, "with the held stream's word 0 offered");
      probe_status(1, distance, offset, status);
      resend_offset.push_back(offset);
      resend_seen.push_back(status[3]);
      kern_mode = 0;
      wait_resend_quiet();
    end

    // Compare at every offset that both kinds of write reached
    compared = 0;
    zeros = 0;
    ones = 0;
    first_one = -1;
    foreach (start_offset[i])
      foreach (resend_offset[j])
        if (start_offset[i] == resend_offset[j]) begin
          compared++;
          if (start_busy[i])
            ones++;
          else
            zeros++;
          if (start_busy[i] && (first_one < 0 || start_offset[i] < first_one))
            first_one = start_offset[i];
          if (resend_seen[j] !== start_busy[i])
            fail($sformatf("STATUS read %0d cycles after the write: resend_pending %b after a request, busy %b after a start",
                           start_offset[i], resend_seen[j], start_busy[i]));
        end
    if (zeros == 0 || ones == 0)
      fail($sformatf("the STATUS reads did not straddle the handoff: %0d compared, %0d before it and %0d after it",
                     compared, zeros, ones));
    $display("resend: %0d pairs of STATUS reads at equal offsets compared; busy reads 1 from %0d cycles after a start's write handshake",
             compared, first_one);
  endtask

  // Write KCMD, then read STATUS once
  task automatic sweep_request();
    logic [31:0] status;
    logic [1:0] response;
    longint address_cycle;
    resend();
    sweep_write.push_back(write_handshake_cycle);
    axi_step();
    axi_read(STATUS_ADDR, status, response, address_cycle);
    if (response !== OKAY)
      fail($sformatf("STATUS read after a resend: response %b", response));
    sweep_status_cycle.push_back(address_cycle);
    sweep_status_pending.push_back(status[3]);
  endtask

  // Check each request of a sweep against the streams that followed it
  // The last stream before the request, the next new set and the snapshot's second pass decide which outcomes are
  // allowed. The second pass is placed from the first beat by the snapshot budget, so the bus must stay valid.
  function automatic void check_sweep(string name, longint end_cycle);
    for (int i = 0; i < sweep_write.size(); i++) begin
      longint write;
      longint next;
      longint limit;
      longint settle;
      longint pass2;
      longint served;
      longint first_repeat;
      int last;
      int fresh;
      int earlier;
      int later;
      int least;
      int most;
      int most_later;
      bit in_progress;
      bit swap_case;
      string place;
      write = sweep_write[i];
      next = (i + 1 < sweep_write.size()) ? sweep_write[i + 1] : end_cycle;
      last = -1;
      fresh = -1;
      foreach (stream_offer[k])
        if (stream_offer[k] <= write)
          last = k;
        else if (!stream_repeat[k] && fresh < 0)
          fresh = k;
      in_progress = last >= 0 && stream_end[last] >= write;
      settle = in_progress ? stream_end[last] : write;
      limit = (fresh >= 0 && stream_offer[fresh] < next) ? stream_offer[fresh] : next;

      // Resend streams before and after the next new set
      earlier = 0;
      later = 0;
      first_repeat = -1;
      foreach (stream_offer[k])
        if (stream_repeat[k] && stream_offer[k] > write && stream_offer[k] < next) begin
          if (stream_offer[k] < limit) begin
            earlier++;
            if (first_repeat < 0)
              first_repeat = stream_offer[k];
          end else
            later++;
        end

      // Allowed outcomes
      swap_case = 0;
      served = -1;
      most_later = 0;
      if (fresh < 0) begin
        least = 1;
        most = 1;
        place = "with no set coming";
      end else begin
        pass2 = stream_first_beat[fresh] + PASS2_FIRST_READ;
        place = $sformatf("%0d after the first beat", write - stream_first_beat[fresh]);
        if (settle + RESEND_HANDOFF < pass2) begin
          least = 1;
          most = 1;
        end else if (settle < pass2) begin
          least = 0;
          most = 1;
        end else if (write < stream_offer[fresh] - SWAP_WINDOW) begin
          least = 0;
          most = 0;
          served = stream_offer[fresh];
        end else begin
          least = 0;
          most = 0;
          most_later = 1;
          swap_case = 1;
        end
      end
      if (earlier < least || earlier > most || later > most_later)
        fail($sformatf("%s: request at cycle %0d (%s): %0d resend streams before the next set and %0d after it, expected %0d to %0d before and at most %0d after",
                       name, write, place, earlier, later, least, most, most_later));
      if (swap_case) begin
        if (later == 0)
          swap_served++;
        else
          swap_extra++;
      end
      if (earlier > 0) begin
        served = first_repeat;
        if (first_repeat > settle + RESEND_HANDOFF + RESEND_BOUND)
          fail($sformatf("%s: request at cycle %0d (%s): word 0 of its resend stream at cycle %0d, more than %0d cycles after it reached clk",
                         name, write, place, first_repeat, RESEND_BOUND));
        if (first_repeat - settle > resend_latency_max)
          resend_latency_max = first_repeat - settle;
      end

      // STATUS.resend_pending read after the request
      if (served >= 0) begin
        longint seen;
        seen = sweep_status_cycle[i];
        if (write + RESEND_HANDOFF + 6 <= seen && served > seen + 8) begin
          sweep_status_checks++;
          if (!sweep_status_pending[i])
            fail($sformatf("%s: request at cycle %0d (%s): STATUS.resend_pending 0 at cycle %0d, word 0 not offered until %0d",
                           name, write, place, seen, served));
        end else if (served + 6 <= seen) begin
          sweep_status_checks++;
          if (sweep_status_pending[i])
            fail($sformatf("%s: request at cycle %0d (%s): STATUS.resend_pending 1 at cycle %0d, word 0 offered at %0d",
                           name, write, place, seen, served));
        end
      end
    end
  endfunction

  task automatic sweep_one_shot(int span);
    longint origin;
    int sets;
    sweep_write.delete();
    sweep_status_cycle.delete();
    sweep_status_pending.delete();
    sets = sets_received;
    for (int offset = 0; offset <= span; offset += 2) begin
      push_good();
      start_run(0);
      origin = start_write_cycle;
      fork
        begin
          while (cycle < origin + offset)
            @(negedge clk);
          sweep_request();
        end
        begin
          while (cycle < origin + offset)
            @(negedge clk);
          read_checked_word($urandom_range(READBACK_WORDS - 1));
        end
      join
      wait_idle();
      wait_resend_quiet();
      if (offset % 256 == 0)
        $display("resend: one-shot, request %0d cycles after the start write, %0d resend streams so far", offset, resend_streams);
    end
    if (sets_received != sets + span / 2 + 1)
      fail($sformatf("%0d sets in %0d one-shot runs", sets_received - sets, span / 2 + 1));
    check_sweep("one-shot", cycle);
  endtask

  task automatic sweep_continuous(int offsets);
    longint origin;
    logic [31:0] status;
    int first;
    int sets;
    sweep_write.delete();
    sweep_status_cycle.delete();
    sweep_status_pending.delete();
    snap_refill = 1;
    first = captures_started;
    sets = sets_received;
    start_run(1);
    for (int n = 0; n < offsets; n++) begin
      wait_captures(first + n + 1, 3000);
      origin = capture_first_cycle;
      fork
        begin
          while (cycle < origin + 3 + 2 * n)
            @(negedge clk);
          sweep_request();
        end
        begin
          while (cycle < origin + 3 + 2 * n)
            @(negedge clk);
          read_checked_word($urandom_range(READBACK_WORDS - 1));
        end
      join

      // The run goes on after a resend
      if (n == 0 || n == offsets - 1) begin
        expect_register(CTRL_ADDR, 32'h0000_0002);
        read_register(STATUS_ADDR, status);
        if (!status[0])
          fail("STATUS.busy 0 in a continuous run after a resend");
      end
      if (n % 128 == 0)
        $display("resend: continuous, request %0d cycles after a first beat, %0d resend streams so far", 8 + 2 * n, resend_streams);
    end
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    wait_idle(9000);
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();
    wait_resend_quiet();
    if (captures_started - first < offsets || sets_received - sets != captures_started - first)
      fail($sformatf("%0d captures and %0d sets in a continuous run with %0d requests",
                     captures_started - first, sets_received - sets, offsets));
    check_sweep("continuous", cycle);
  endtask

  task automatic test_resend();
    longint mark;
    longint handshake;
    int first;
    watchdog_limit = 1500000;
    reset_both();
    kern_mode = 0;

    $display("resend: KCMD with no current set is dropped");
    mark = cycle;
    resend();
    expect_register(STATUS_ADDR, 32'h0);
    wait_cycles(200);
    if (streams_since(mark) != 0)
      fail("stream after a resend with no current set");
    expect_register(STATUS_ADDR, 32'h0);

    $display("resend: KCMD reads 0 and leaves CTRL as written");
    write_register(CTRL_ADDR, 32'h0000_0002, 4'b0001);
    write_register(KCMD_ADDR, 32'hFFFF_FFFF);
    expect_register(KCMD_ADDR, 32'h0);
    expect_register(CTRL_ADDR, 32'h0000_0002);
    write_register(CTRL_ADDR, 32'h0, 4'b0001);

    $display("resend: first set, then a resend with the block idle");
    set_params(16'hB000, 2);
    mark = cycle;
    one_shot_good();
    check_repeats(mark, 0, "the first set");
    mark = cycle;
    resend();
    handshake = write_handshake_cycle;
    wait_resend_quiet();
    check_repeats(mark, 1, "a resend with the block idle");
    if (first_repeat_since(mark) > handshake + RESEND_HANDOFF + RESEND_BOUND)
      fail($sformatf("word 0 of the resend stream %0d cycles after the write", first_repeat_since(mark) - handshake));
    check_status_idle(0);

    $display("resend: KCMD without wstrb[0] or without bit 0 asks for nothing");
    mark = cycle;
    write_register(KCMD_ADDR, 32'h1, 4'b1110);
    write_register(KCMD_ADDR, 32'hFFFF_FFFE);
    wait_cycles(200);
    if (streams_since(mark) != 0)
      fail("stream after a KCMD write without a resend");

    $display("resend: a request reaches clk at the edge at which a start written the same way does");
    check_resend_handoff();
    check_status_idle(0);

    $display("resend: kern_ready held low, a second and third request merge behind the held stream");
    kern_mode = 3;
    mark = cycle;
    resend();
    wait_offer();
    wait_cycles(8);
    expect_pending(0, "once word 0 is offered");
    resend();
    resend();
    wait_cycles(300);
    expect_register(STATUS_ADDR, expected_status(0, 1));
    kern_mode = 1;
    wait_resend_quiet();
    check_repeats(mark, 2, "three requests, two of them behind a held stream");
    check_status_idle(0);

    $display("resend: AXI reset with a request pending");
    kern_mode = 3;
    mark = cycle;
    resend();
    wait_offer();
    resend();
    wait_cycles(20);
    expect_pending(1, "before the AXI reset");
    random_phase();
    pulse_axi_reset(4);
    expect_register(STATUS_ADDR, expected_status(0, 1));
    expect_register(CTRL_ADDR, 0);
    expect_register(SCALE_ADDR, 0);
    kern_mode = 0;
    wait_resend_quiet();
    check_repeats(mark, 2, "a request left in place by an AXI reset");
    check_status_idle(0);
    set_params(16'hB000, 2);

    $display("resend: core reset abandons a resend stream and clears a pending request");
    kern_mode = 3;
    resend();
    wait_offer();
    resend();
    wait_cycles(20);
    expect_pending(1, "before the core reset");
    random_phase();
    rst_n = 1'b0;
    wait_cycles(4);
    write_register(KCMD_ADDR, 32'h1, 4'b0001, SLVERR);
    expect_register(STATUS_ADDR, 32'h0000_0004);
    random_phase();
    rst_n = 1'b1;
    wait_cycles(20);
    expect_register(STATUS_ADDR, 32'h0);
    kern_mode = 0;
    mark = cycle;
    wait_cycles(300);
    if (streams_since(mark) != 0)
      fail("stream after the core reset with no set");
    one_shot_good();
    wait_resend_quiet();
    check_repeats(mark, 0, "a core reset with a request pending");
    check_status_idle(0);

    $display("resend: requests at random times, continuous run with kern_ready random and read-backs");
    kern_mode = 2;
    set_params(16'hD000, 1);
    reader_enable = 1;
    fork
      readback_reader();
    join_none
    snap_refill = 1;
    first = captures_started;
    mark = cycle;
    start_run(1);
    repeat (10) begin
      wait_cycles($urandom_range(500, 40));
      resend();
    end
    wait_captures(first + 3, 9000);
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    wait_idle(12000);
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();
    wait_resend_quiet(6000);
    reader_enable = 0;
    wait_cycles(20);
    check_status_idle();
    $display("resend: %0d resend streams and %0d sets with backpressure", repeats_since(mark), sets_received);
    if (repeats_since(mark) == 0)
      fail("no resend stream in the backpressure case");

    $display("resend: E1 and E4, one-shot runs, a request in every aclk cycle from the start write to past the stream");
    kern_mode = 0;
    set_params(16'hC400, 2);
    snapshot_cycles_max = 0;
    sweep_one_shot(1090);
    $display("resend: E1, E2 and E4, continuous run, a request in every aclk cycle of the snapshot period");
    sweep_continuous(389);
    check_status_idle();

    $display("resend: E4, %0d requests near a swap served by its stream and %0d by one more stream", swap_served, swap_extra);
    if (swap_served + swap_extra == 0)
      fail("no request landed next to a swap");
    $display("resend: E5, word 0 of a resend stream at most %0d cycles after its request could start it (bound %0d)",
             resend_latency_max, RESEND_HANDOFF + RESEND_BOUND);
    $display("resend: %0d STATUS.resend_pending reads checked, %0d resend streams, %0d requests dropped",
             sweep_status_checks, resend_streams, resend_dropped);
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles_max);
    if (snapshot_cycles_max > 1000)
      fail($sformatf("a snapshot took %0d cycles, more than 1000", snapshot_cycles_max));
  endtask

  // Stream stall flag runs

  task automatic expect_stalled(bit value, string when);
    logic [31:0] status;
    read_register(STATUS_ADDR, status);
    if (status[4] !== value)
      fail($sformatf("STATUS[4] %b %s, expected %b (STATUS %h)", status[4], when, value, status));
  endtask

  // Hold kern_ready low for one clk edge, the one after which cycle reads at
  task automatic stall_at(longint at);
    while (cycle < at - 1)
      @(negedge clk);
    kern_ready = 1'b0;
    @(negedge clk);
    kern_ready = 1'b1;
  endtask

  // Set the flag on a resend stream held for a few cycles
  task automatic hold_resend(int cycles);
    kern_mode = 3;
    resend();
    wait_offer();
    wait_cycles(cycles);
    kern_mode = 0;
    wait_resend_quiet();
  endtask

  // Narrow the read latency by one read of a field that changes at a known edge
  function automatic void narrow_latency(longint distance, bit changed, inout longint low, inout longint high);
    if (changed && distance < high)
      high = distance;
    if (!changed && distance + 1 > low)
      low = distance + 1;
  endfunction

  // Time STATUS[4] against STATUS[3] on held sets
  // A request written during a snapshot's second pass is served by that snapshot's set, so STATUS[3] falls at the
  // edge that offers word 0. kern_ready is low from before that edge, so the first stall is at the next edge and
  // STATUS[4] rises at the edge after it. The first beat moves by one clk cycle from run to run and the polling by
  // one aclk cycle every second run, so the reads fall at every distance from both changes, and each read narrows
  // the latency from such an edge to the read's address handshake.
  task automatic measure_stall_latency(int runs, output longint latency);
    longint first;
    longint offer;
    longint stall;
    longint pending_low;
    longint pending_high;
    longint stalled_low;
    longint stalled_high;
    longint read_cycle [$];
    logic [31:0] read_data [$];
    longint read_offer [$];
    longint read_stall [$];
    logic [31:0] status;
    int captures;
    int offers;
    int shown;
    pending_low = 0;
    pending_high = 1000;
    stalled_low = 0;
    stalled_high = 1000;
    for (int run = 0; run < runs; run++) begin
      kern_mode = 0;
      captures = captures_started;
      start_run(0);
      while (!snap_ready)
        @(negedge clk);
      wait_cycles(run);
      push_good();
      wait_captures(captures + 1);
      first = capture_first_cycle;
      while (cycle < first + PASS2_FIRST_READ + 30)
        @(negedge clk);
      resend();

      // Hold word 0 and poll STATUS across it
      while (cycle < first + 820)
        @(negedge clk);
      kern_mode = 3;
      stall_edges.delete();
      offers = stream_offer.size();
      repeat (run / 2)
        axi_step();
      status_log_cycle.delete();
      status_log_data.delete();
      status_log = 1;
      while ((stream_offer.size() == offers || cycle < stream_offer[stream_offer.size() - 1] + 40)
             && cycle < first + 1400)
        read_register(STATUS_ADDR, status);
      status_log = 0;
      if (stream_offer.size() == offers || stall_edges.size() == 0) begin
        fail("no held word 0 while STATUS was polled");
        return;
      end
      offer = stream_offer[stream_offer.size() - 1];
      stall = stall_edges[0];
      foreach (status_log_cycle[i]) begin
        read_cycle.push_back(status_log_cycle[i]);
        read_data.push_back(status_log_data[i]);
        read_offer.push_back(offer);
        read_stall.push_back(stall);
        narrow_latency(status_log_cycle[i] - offer, !status_log_data[i][3], pending_low, pending_high);
        narrow_latency(status_log_cycle[i] - (stall + 1), status_log_data[i][4], stalled_low, stalled_high);
      end
      kern_mode = 0;
      wait_idle();
      wait_resend_quiet();
    end

    $display("%s: %0d STATUS reads across %0d held sets: STATUS[3] gives a latency of %0d to %0d cycles, STATUS[4] %0d to %0d",
             test_name, read_cycle.size(), runs, pending_low, pending_high, stalled_low, stalled_high);
    latency = pending_low;
    if (pending_low > pending_high)
      fail("the STATUS[3] reads fit no single read latency");
    else if (pending_low != pending_high)
      fail($sformatf("the STATUS[3] reads leave the read latency open from %0d to %0d cycles", pending_low, pending_high));
    else if (latency < 1 || latency > STATUS_LAG)
      fail($sformatf("read latency %0d cycles, outside the 1 to %0d that the stall check allows", latency, STATUS_LAG));
    else if (latency < stalled_low || latency > stalled_high) begin
      fail($sformatf("STATUS[4] reads fit a latency of %0d to %0d cycles from the edge after the first stall, STATUS[3] reads %0d",
                     stalled_low, stalled_high, latency));
      shown = 0;
      foreach (read_cycle[i])
        if (read_data[i][4] !== (read_cycle[i] - latency >= read_stall[i] + 1) && shown < 8) begin
          $display("  read at cycle %0d: word 0 offered at edge %0d, first stall at edge %0d, STATUS[3] %b, STATUS[4] %b, expected %b",
                   read_cycle[i], read_offer[i], read_stall[i], read_data[i][3], read_data[i][4],
                   !read_data[i][4]);
          shown++;
        end
    end else
      $display("%s: STATUS shows the edge %0d cycles before a read's address handshake, and STATUS[4] rises at the edge after the first stall",
               test_name, latency);
  endtask

  task automatic test_stall_set();
    longint latency;
    watchdog_limit = 60000;
    reset_both();
    kern_mode = 0;
    set_params(16'hA000, 2);

    $display("stall_set: a set streamed with kern_ready at 1 leaves STATUS[4] at 0");
    one_shot_good();
    expect_stalled(0, "after a stream with kern_ready at 1");

    $display("stall_set: kern_ready low with no word offered leaves it at 0");
    kern_mode = 3;
    wait_cycles(100);
    expect_stalled(0, "with kern_ready low and no word offered");
    kern_mode = 0;

    $display("stall_set: word 0 held on 20 sets, STATUS read without pause across it");
    measure_stall_latency(20, latency);
  endtask

  task automatic test_stall_clear();
    longint offset;
    logic [31:0] status;
    int reads_before;
    int reads_after;
    int captures;
    watchdog_limit = 40000;
    reset_both();
    kern_mode = 0;
    set_params(16'h9000, 1);
    one_shot_good();

    $display("stall_clear: STATUS read 0 to 16 cycles after a start written with STATUS[4] at 1");
    reads_before = 0;
    reads_after = 0;
    for (int distance = 0; distance <= 16; distance++) begin
      hold_resend(4);
      expect_stalled(1, "after a held resend stream");
      push_good();
      probe_status(0, distance, offset, status);
      if (status[4] === status[0])
        fail($sformatf("STATUS read %0d cycles after a start's write handshake: busy %b and STATUS[4] %b, expected STATUS[4] to fall as busy rises",
                       offset, status[0], status[4]));
      if (status[0])
        reads_after++;
      else
        reads_before++;
      wait_idle();
      expect_stalled(0, "after a run with kern_ready at 1");
    end
    if (reads_before == 0 || reads_after == 0)
      fail($sformatf("the STATUS reads did not straddle the start: %0d before it and %0d after it", reads_before, reads_after));
    $display("stall_clear: %0d reads before the start was taken and %0d after it", reads_before, reads_after);

    $display("stall_clear: a resend request leaves it set");
    hold_resend(4);
    resend();
    wait_resend_quiet();
    expect_stalled(1, "after a resend stream with kern_ready at 1");

    $display("stall_clear: a start written while busy leaves it set");
    snap_refill = 1;
    captures = captures_started;
    start_run(1);
    wait_captures(captures + 1);
    wait_cycles(820);
    kern_mode = 3;
    wait_offer();
    wait_cycles(4);
    kern_mode = 0;
    wait_captures(captures + 2);
    expect_stalled(1, "in a continuous run after a held word");
    start_run(1);
    wait_cycles(20);
    expect_stalled(1, "after a start written while busy");
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    wait_idle(9000);
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();
    check_status_idle(1);
    expect_stalled(1, "after the continuous run");
  endtask

  // Sweep one stall edge across a start's handoff
  // A resend stream keeps kern_valid at 1 while a one-shot run is started on the idle block, and kern_ready is low
  // for exactly one edge at a given distance from the start write. The flag after the run shows whether the start
  // cleared that stall. The first distance whose stall survives lies one edge before the start is taken, so the
  // sweep finds that edge, and the STATUS reads during each handoff are compared with busy against it.
  longint sweep_stall [$];
  bit sweep_after [$];
  longint sweep_read_offset [$];
  logic [31:0] sweep_read_data [$];
  int sweep_read_run [$];

  task automatic stall_sweep_run(bit preset, int distance, int phase);
    longint origin;
    logic [31:0] status;
    int run;
    run = sweep_stall.size();
    kern_mode = 4;
    kern_ready = 1'b1;
    resend();
    wait_offer();
    if (preset)
      stall_at(cycle + 2);
    wait_cycles(10);
    push_good();
    axi_step();
    origin = cycle;
    stall_edges.delete();
    status_log_cycle.delete();
    status_log_data.delete();
    status_log = 1;
    fork
      start_run(0);
      stall_at(origin + 1 + distance);
      begin
        repeat (phase)
          axi_step();
        while (cycle < origin + 40)
          read_register(STATUS_ADDR, status);
      end
    join
    status_log = 0;
    kern_mode = 0;
    if (stall_edges.size() != 1) begin
      fail($sformatf("%0d stall edges in a sweep run, expected 1", stall_edges.size()));
      sweep_stall.push_back(-1000);
    end else
      sweep_stall.push_back(stall_edges[0] - start_write_cycle);
    foreach (status_log_cycle[i]) begin
      sweep_read_offset.push_back(status_log_cycle[i] - start_write_cycle);
      sweep_read_data.push_back(status_log_data[i]);
      sweep_read_run.push_back(run);
    end
    wait_idle();
    wait_resend_quiet();
    read_register(STATUS_ADDR, status);
    sweep_after.push_back(status[4]);

    // Leave the flag clear for the next run
    if (!preset && status[4]) begin
      one_shot_good();
      expect_stalled(0, "after a run with kern_ready at 1");
    end
  endtask

  task automatic stall_sweep(bit preset);
    longint cleared_last;
    longint survived_first;
    longint taken;
    int again;
    int checked;
    watchdog_limit = 120000;
    reset_both();
    kern_mode = 0;
    set_params(16'hB400, 1);
    one_shot_good();
    sweep_stall.delete();
    sweep_after.delete();
    sweep_read_offset.delete();
    sweep_read_data.delete();
    sweep_read_run.delete();

    $display("%s: one stall edge 1 to 16 cycles after the start write begins, STATUS[4] %0d before it",
             test_name, preset);
    for (int distance = 0; distance < 16; distance++)
      stall_sweep_run(preset, distance, distance % 4);

    // Find the step
    cleared_last = -1000;
    survived_first = 1000;
    foreach (sweep_stall[i])
      if (sweep_stall[i] > -1000) begin
        if (!sweep_after[i] && sweep_stall[i] > cleared_last)
          cleared_last = sweep_stall[i];
        if (sweep_after[i] && sweep_stall[i] < survived_first)
          survived_first = sweep_stall[i];
      end
    if (cleared_last == -1000 || survived_first == 1000) begin
      fail($sformatf("the sweep did not straddle the start: last cleared stall at %0d, first kept at %0d",
                     cleared_last, survived_first));
      return;
    end

    // Repeat the two stalls next to the step with every phase of the STATUS reads
    again = sweep_stall.size();
    for (int k = 0; k < again; k++)
      if (sweep_stall[k] == survived_first || sweep_stall[k] == survived_first - 1)
        for (int phase = 0; phase < 4; phase++)
          if (phase != k % 4)
            stall_sweep_run(preset, k, phase);

    // Check the step again with every run
    cleared_last = -1000;
    survived_first = 1000;
    foreach (sweep_stall[i])
      if (sweep_stall[i] > -1000) begin
        if (!sweep_after[i] && sweep_stall[i] > cleared_last)
          cleared_last = sweep_stall[i];
        if (sweep_after[i] && sweep_stall[i] < survived_first)
          survived_first = sweep_stall[i];
      end
    if (cleared_last + 1 != survived_first) begin
      fail($sformatf("STATUS[4] after the run does not step once: a stall %0d edges after the write handshake was cleared, one %0d edges after it kept",
                     cleared_last, survived_first));
      foreach (sweep_stall[i])
        $display("  stall at handshake %s%0d: STATUS[4] %b after the run", sweep_stall[i] < 0 ? "" : "+",
                 sweep_stall[i], sweep_after[i]);
      return;
    end
    taken = survived_first + 1;
    if (taken < 1 || taken > RESEND_HANDOFF)
      fail($sformatf("the start is taken %0d edges after its write handshake, outside 1 to %0d", taken, RESEND_HANDOFF));

    // Compare every STATUS read with busy
    checked = 0;
    foreach (sweep_read_data[i]) begin
      longint stall;
      bit busy;
      bit flag;
      bit bad;
      stall = sweep_stall[sweep_read_run[i]];
      busy = sweep_read_data[i][0];
      flag = sweep_read_data[i][4];
      if (stall == -1000)
        continue;
      if (preset)
        bad = (stall == taken - 1) ? !flag : (stall < taken - 1) ? (flag == busy) : (!busy && !flag);
      else
        bad = (stall == taken - 1) ? (flag != busy) : (stall < taken - 1) ? (busy && flag) : (!busy && flag);
      checked++;
      if (bad)
        fail($sformatf("STATUS read at handshake %s%0d with the stall at handshake %s%0d: busy %b, STATUS[4] %b",
                       sweep_read_offset[i] < 0 ? "" : "+", sweep_read_offset[i], stall < 0 ? "" : "+", stall,
                       busy, flag));
    end
    $display("%s: a stall at the start write's handshake +%0d shows after the start, one at +%0d does not, so the start is taken at +%0d",
             test_name, survived_first, cleared_last, taken);
    $display("%s: %0d runs, %0d STATUS reads compared with busy", test_name, sweep_stall.size(), checked);
  endtask

  task automatic test_stall_shared_edge();
    stall_sweep(1);
  endtask

  task automatic test_stall_before_start();
    stall_sweep(0);
  endtask

  task automatic test_stall_core_reset();
    logic [31:0] status;
    int captures;
    watchdog_limit = 20000;
    reset_both();
    set_params(16'hC000, 2);
    kern_mode = 0;
    snap_refill = 1;

    $display("stall_core_reset: continuous run, first set held on the kernel port");
    captures = captures_started;
    start_run(1);
    wait_captures(captures + 1);
    wait_cycles(820);
    kern_mode = 3;
    wait_offer();
    wait_cycles(20);
    expect_stalled(1, "with word 0 held");

    $display("stall_core_reset: rst_n alone with the word held and the next capture running");
    random_phase();
    rst_n = 1'b0;
    wait_cycles(10);
    read_register(STATUS_ADDR, status);
    if (status !== 32'h0000_0004)
      fail($sformatf("STATUS %h during the core reset, expected 00000004", status));
    random_phase();
    rst_n = 1'b1;

    // Read in the first aclk cycle after the release
    read_register(STATUS_ADDR, status);
    if (status[4])
      fail($sformatf("STATUS %h in the first aclk cycle after rst_n rose, expected STATUS[4] at 0", status));
    if (status[2] == 0 && status !== 32'h0)
      fail($sformatf("STATUS %h just after core reset, expected 0 or core_reset", status));
    wait_cycles(20);
    expect_stalled(0, "after the core reset");
    wait_cycles(200);
    expect_stalled(0, "with kern_ready low and no word offered after the core reset");

    $display("stall_core_reset: the next stall sets it again");
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    kern_mode = 0;
    one_shot_good();
    expect_stalled(0, "after a run with kern_ready at 1");
    hold_resend(3);
    expect_stalled(1, "after a held resend stream");
    check_status_idle(0);
  endtask

  task automatic test_stall_axi_reset();
    logic [31:0] status;
    int captures;
    watchdog_limit = 20000;
    reset_both();
    set_params(16'hC000, 2);
    kern_mode = 0;
    snap_refill = 1;

    $display("stall_axi_reset: continuous run, first set held on the kernel port for 20 cycles");
    captures = captures_started;
    start_run(1);
    wait_captures(captures + 1);
    wait_cycles(820);
    kern_mode = 3;
    wait_offer();
    wait_cycles(20);
    kern_mode = 0;
    expect_stalled(1, "after word 0 was held");

    $display("stall_axi_reset: aresetn alone during the stream and the next capture");
    while (!(kern_valid && snap_ready))
      @(negedge clk);
    random_phase();
    pulse_axi_reset(4);

    // Read in the first aclk cycle after the release, where STATUS[4] shows as set_valid does
    read_register(STATUS_ADDR, status);
    if (status[4] !== status[1])
      fail($sformatf("STATUS %h in the first aclk cycle after aresetn rose, expected STATUS[4] to read as set_valid", status));
    $display("stall_axi_reset: first read after the release gave STATUS %h", status);
    expect_stalled(1, "after the AXI reset");
    wait_idle(9000);
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();
    expect_stalled(1, "after the run that the AXI reset ended");

    $display("stall_axi_reset: aresetn alone with the flag clear");
    one_shot_good();
    expect_stalled(0, "after a run with kern_ready at 1");
    random_phase();
    pulse_axi_reset(4);
    read_register(STATUS_ADDR, status);
    if (status[4])
      fail($sformatf("STATUS %h in the first aclk cycle after aresetn rose, expected STATUS[4] at 0", status));
    wait_cycles(20);
    expect_stalled(0, "after the AXI reset");
    check_status_idle(0);
  endtask

  // Read every word address with the flag set
  task automatic test_stall_address_map();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    longint address_cycle;
    int window_ones;
    int window_zeros;
    watchdog_limit = 40000;
    reset_both();
    kern_mode = 0;
    set_params(16'hA5E3, 3);
    one_shot_good();
    hold_resend(4);
    write_register(CTRL_ADDR, 32'h0000_0002, 4'b0001);
    expect_stalled(1, "after a held resend stream");

    $display("stall_address_map: every word address from 0x000 to 0xFFC read with STATUS[4] at 1");
    window_ones = 0;
    window_zeros = 0;
    for (int word = 0; word < 1024; word++) begin
      logic [11:0] address;
      address = 12'(4 * word);
      axi_read(address, data, response, address_cycle);
      if (response !== OKAY) begin
        fail($sformatf("read of %h: response %b", address, response));
        continue;
      end
      if (address >= READBACK_ADDR) begin
        check_readback(word - 512, data, address_cycle, cycle);
        if (word - 512 < READBACK_WORDS) begin
          if (data[4])
            window_ones++;
          else
            window_zeros++;
        end
        continue;
      end
      case (address)
        CTRL_ADDR: expected = 32'h0000_0002;
        STATUS_ADDR: expected = expected_status(0) | 32'h10;
        SCALE_ADDR: expected = 32'h0000_A5E3;
        MU_ADDR: expected = 32'h0000_0003;
        default: expected = 32'h0;
      endcase
      if (data !== expected)
        fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
    end

    $display("stall_address_map: STATUS with address bits 1:0 set, and SCALE with bit 4 set");
    for (int low = 1; low < 4; low++) begin
      read_register(STATUS_ADDR | 12'(low), data);
      if (data !== (expected_status(0) | 32'h10))
        fail($sformatf("read of %h returned %h, expected %h", STATUS_ADDR | 12'(low), data, expected_status(0) | 32'h10));
    end
    write_register(SCALE_ADDR, 32'h0000_0010);
    expect_register(SCALE_ADDR, 32'h0000_0010);
    write_register(SCALE_ADDR, 32'h0000_FFEF);
    expect_register(SCALE_ADDR, 32'h0000_FFEF);
    write_register(CTRL_ADDR, 32'h0, 4'b0001);
    $display("stall_address_map: %0d read-back words with bit 4 at 1 and %0d at 0", window_ones, window_zeros);
    if (window_ones == 0 || window_zeros == 0)
      fail("the set gave no read-back word with bit 4 at 1, or none at 0");
    expect_stalled(1, "after the address sweep");
  endtask

  // Requests withdrawn by an AXI reset

  int ready_rises = 0;
  bit ready_last = 0;

  always @(posedge clk) begin
    if (snap_ready && !ready_last)
      ready_rises++;
    ready_last = snap_ready;
  end

  // Offer a write or a read, then pull aresetn low offset clk cycles later, dropping the valids in the same step
  // The pins are sampled just before each aclk edge, so handshake reports whether the transfer took place. Any
  // response without a handshake fails. aresetn is held low for 4 aclk cycles and released at a negedge of clk.
  task automatic withdrawn_access(bit read, logic [11:0] address, int offset, output bit handshake,
                                  output longint handshake_cycle);
    bit aclk_next;
    bit transfer;
    handshake = 0;
    handshake_cycle = -1;
    axi_step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (read) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr = address;
      s_axi_wdata = 32'h1;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end

    for (int step = 0; step < offset + 24; step++) begin
      if (step == offset) begin
        aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (step == offset + 8)
        aresetn = 1'b1;

      // Check the pins ahead of an aclk edge
      aclk_next = !aclk;
      transfer = read ? (s_axi_arvalid && s_axi_arready)
                      : (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready);
      if (aclk_next && !handshake && s_axi_bvalid)
        fail($sformatf("access to %h at offset %0d: bvalid with no handshake", address, offset));
      if (aclk_next && !handshake && s_axi_rvalid)
        fail($sformatf("access to %h at offset %0d: rvalid with no handshake", address, offset));
      @(negedge clk);
      if (aclk_next && transfer && !handshake) begin
        handshake = 1;
        handshake_cycle = cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;

        // Note the request at once, because its run or stream may begin before aresetn falls
        if (!read) begin
          write_handshake_cycle = cycle;
          if (address == CTRL_ADDR) begin
            start_write_cycle = cycle;
            stall_start(cycle);
          end
          if (address == KCMD_ADDR && rst_n && (sets_since_reset > 0 || set_started))
            resend_open.push_back(cycle);
        end
      end
    end
    s_axi_awaddr = 12'($urandom());
    s_axi_wdata = $urandom();
    s_axi_araddr = 12'($urandom());
  endtask

  task automatic test_withdrawn_request();
    bit handshake;
    longint handshake_cycle;
    longint origin;
    int rises;
    int sets;
    int taken;
    logic [31:0] status;
    logic [31:0] scale;
    watchdog_limit = 60000;
    reset_both();
    kern_mode = 0;
    set_params(16'hB000, 2);
    one_shot_good();

    $display("withdrawn_request: CTRL.start on an idle block, aresetn 1 to 12 clk cycles after the valids rise");
    taken = 0;
    for (int offset = 1; offset <= 12; offset++) begin
      set_params($urandom_range(16'hFFFF, 16'h1000), $urandom_range(7));
      if (beat_queue.size() == 0)
        push_good();
      rises = ready_rises;
      sets = sets_received;
      withdrawn_access(0, CTRL_ADDR, offset, handshake, handshake_cycle);
      if (handshake)
        taken++;

      // The status register may hold its reset value for a few cycles after the release
      wait_cycles(16);
      read_register(STATUS_ADDR, status);
      if (status[0] !== handshake)
        fail($sformatf("start at offset %0d: STATUS.busy %b after the AXI reset, handshake %0d", offset, status[0],
                       handshake));
      if (ready_rises - rises != int'(handshake))
        fail($sformatf("start at offset %0d: snap_ready rose %0d times, handshake %0d", offset, ready_rises - rises,
                       handshake));
      if (handshake) begin
        wait_idle();
        if (sets_received != sets + 1)
          fail($sformatf("start at offset %0d: %0d sets after its run, expected 1", offset, sets_received - sets));
      end
      check_status_idle();
    end
    $display("withdrawn_request: %0d of 12 starts had their handshake", taken);
    if (taken == 0 || taken == 12)
      fail("the sweep did not reach both sides of the handshake");

    $display("withdrawn_request: KCMD.resend with a current set, aresetn 1 to 12 clk cycles after the valids rise");
    taken = 0;
    for (int offset = 1; offset <= 12; offset++) begin
      origin = cycle;
      withdrawn_access(0, KCMD_ADDR, offset, handshake, handshake_cycle);
      if (handshake)
        taken++;

      // Give a request that no handshake carried its full time to show a stream
      write_handshake_cycle = cycle;
      wait_resend_quiet();
      if (repeats_since(origin) != int'(handshake) || streams_since(origin) != int'(handshake))
        fail($sformatf("resend at offset %0d: %0d streams, %0d of them resends, handshake %0d", offset,
                       streams_since(origin), repeats_since(origin), handshake));
    end
    $display("withdrawn_request: %0d of 12 resend requests had their handshake, %0d resend streams", taken,
             resend_streams);
    if (taken == 0 || taken == 12)
      fail("the sweep did not reach both sides of the handshake");

    $display("withdrawn_request: STATUS and read-back reads withdrawn the same way, each followed by reads");
    for (int offset = 1; offset <= 12; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        int index;
        index = $urandom_range(READBACK_WORDS - 1);
        withdrawn_access(1, kind ? READBACK_ADDR + 12'(4 * index) : STATUS_ADDR, offset, handshake,
                         handshake_cycle);
        wait_cycles(16);
        scale = $urandom_range(16'hFFFF);
        write_register(SCALE_ADDR, scale);
        expect_register(SCALE_ADDR, scale);
        check_status_idle();
        read_checked_word(index);
        read_checked_word($urandom_range(READBACK_WORDS - 1));
      end
    check_status_idle();
  endtask

  // Scan shift entered with a pass running

  // Switch both clocks to the shift period in phase, at a negedge of clk
  task automatic shift_clock_mode(bit shift);
    @(negedge clk);
    if (shift) begin
      shift_clocks = 1;
      low_ns = 2.5;
      high_ns = 2.5;
    end else begin
      shift_clocks = 0;
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
  endtask

  int aclk_rises = 0;

  always @(posedge aclk)
    aclk_rises++;

  // Shift for a number of cycles, then leave the scan state through both resets
  task automatic shift_and_leave(int shift_cycles);
    realtime shift_start;
    snap_refill = 0;
    beat_queue.delete();
    last_queue.delete();

    // Enter shift with the resets held high
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shift_clock_mode(1);
    @(negedge clk);
    shift_start = $realtime;
    aclk_rises = 0;
    repeat (shift_cycles) begin
      @(negedge clk);
      scan_in = SCAN_CHAINS'({$urandom(), $urandom()});
    end
    if (aclk_rises != shift_cycles || $realtime - shift_start < shift_cycles * 4.99
        || $realtime - shift_start > shift_cycles * 5.01)
      fail($sformatf("shift clocks wrong: %0d aclk edges in %0d clk cycles of %.3f ns", aclk_rises, shift_cycles,
                     ($realtime - shift_start) / shift_cycles));

    // Leave shift through both resets
    // Lower the resets while scan_en still holds the chains, so that the first edge with scan_en at 0 loads the
    // reset values instead of running the design from the shifted state with the resets high.
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    shift_clock_mode(0);
    @(negedge clk);
    scan_mode = 1'b0;

    // Release the kernel port and reset
    kern_mode = 0;
    reset_both();
    one_shot_good();
    check_status_idle(0);
  endtask

  task automatic shift_during(string where, int delay, int shift_cycles);
    int first;
    set_params($urandom_range(16'hFFFF, 16'h1000), $urandom_range(7));
    snap_refill = 1;
    kern_mode = 0;
    first = captures_started;
    start_run(1);
    wait_captures(first + 2, 4000);
    wait_cycles(delay);
    $display("shift_entry: scan_mode and scan_en raised %0d clk cycles after the first beat of a capture (%s)",
             delay, where);
    shift_and_leave(shift_cycles);
  endtask

  // Shift entered while kern_ready holds the first set back
  // With word 0 of the first set held, the feeder stops ahead of the third snapshot's flush beat from about 2,337
  // cycles after the first beat and waits for the hold bank. The residual registers keep the last beat, so the
  // tiles see a non-zero partial sum with accumulate_enable at 0, and only scan_en opens the accumulator gate.
  // accumulate_enable stays 0 and the partial sum non-zero through the wait, so one entry well inside it is enough.
  task automatic shift_held(int delay, int shift_cycles);
    int first;
    set_params($urandom_range(16'hFFFF, 16'h1000), $urandom_range(7));
    snap_refill = 1;
    kern_mode = 3;
    first = captures_started;
    start_run(1);
    wait_captures(first + 1, 4000);
    wait_cycles(delay);
    $display("shift_entry: kern_ready held at 0, scan_mode and scan_en raised %0d clk cycles after the first beat",
             delay);
    shift_and_leave(shift_cycles);
  endtask

  task automatic test_shift_entry();
    watchdog_limit = 20000;
    reset_both();
    gap_percent = 0;
    long_gap_permille = 0;
    shift_during("capture", 20, 40);
    shift_during("pass 1", BEATS + 2 + LEAD_IN + 20, 40);
    shift_during("pass 2", PASS2_FIRST_READ + 20, 40);
    shift_held(2600, 40);
  endtask

  // Run one test by name
  // Each test runs in a fork of its own, like the AXI transfers, so that no process compiles to one very large
  // function. With every test in one process the C++ compile took about 27 minutes.
  task automatic run_test(input string name);
    case (name)
      "workload": fork test_workload(); join
      "backpressure": fork test_backpressure(); join
      "stalls": fork test_stalls(); join
      "framing": fork test_framing(); join
      "extremes": fork test_extremes(); join
      "regs": fork test_regs(); join
      "core_reset": fork test_core_reset(); join
      "axi_reset": fork test_axi_reset(); join
      "reset_min": fork test_reset_min(); join
      "handoff": fork test_handoff(); join
      "cases": fork test_cases(); join
      "resend": fork test_resend(); join
      "stall_set": fork test_stall_set(); join
      "stall_clear": fork test_stall_clear(); join
      "stall_shared_edge": fork test_stall_shared_edge(); join
      "stall_before_start": fork test_stall_before_start(); join
      "stall_core_reset": fork test_stall_core_reset(); join
      "stall_axi_reset": fork test_stall_axi_reset(); join
      "stall_address_map": fork test_stall_address_map(); join
      "withdrawn_request": fork test_withdrawn_request(); join
      "shift_entry": fork test_shift_entry(); join
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run selection
  // A run may name several tests, separated by commas. Each starts from both resets, and its watchdog counts
  // from its own first cycle.
  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        watchdog_base = cycle;
        if (first > 0)
          $display("test %s from cycle %0d", test_name.substr(first, index - 1), cycle);
        run_test(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    $display("%s: %0d sets checked in %0d cycles", test_name, sets_received, cycle);
    $display("%s: STATUS[4] checked in %0d STATUS reads, %0d reads fell within a handoff", test_name,
             stall_reads_checked, stall_reads_open);
    if (stall_reads_checked == 0)
      fail("no STATUS read was checked for STATUS[4]");
    finish_test();
  end

endmodule
