// Seward-XTE top-level testbench

`timescale 1ns/1ps

module xte_tb;

  import xte_pkg::*;
  import xte_ref_pkg::*;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] SCALE_ADDR = 12'h008;
  localparam logic [11:0] MU_ADDR = 12'h00C;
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

  // Scan, held off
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
  // Both edges are set in the same time step, so aclk flops see the same pre-edge values as clk flops.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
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
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Watchdog
  longint watchdog_limit = 40000;

  always @(posedge clk)
    if (cycle > watchdog_limit) begin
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

  always @(negedge aresetn) begin
    shadow_scale = 0;
    shadow_mu = 0;
    shadow_continuous = 0;
    record_params(cycle);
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

  int kern_mode = 0;
  int kern_stall = 0;

  always @(negedge clk) begin
    case (kern_mode)
      0: kern_ready = 1'b1;
      1: kern_ready = ($urandom_range(99) < 70);
      3: kern_ready = 1'b0;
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
    if (!rst_n)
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

  // Kernel monitor and scoreboard

  class readback_entry;
    longint start_cycle;
    kernel_set sets [$];
  endclass

  int kern_index = 0;
  bit set_started = 0;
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
    candidates.delete();
    current_set = null;
    sets_since_reset = 0;
  endfunction

  initial
    push_zero_set();

  // Mark the zero set as current once the core reset is released
  always @(posedge rst_n)
    push_zero_set();

  always @(posedge clk) begin
    if (!rst_n)
      clear_kernel();
    else begin

      // Start of a set
      if (kern_valid && kern_index == 0 && !set_started) begin
        set_started = 1;
        set_mismatch = 0;
        set_first_cycle = cycle;
        candidates.delete();
        if (pending_sums.size() == 0)
          fail("kern_valid with no completed snapshot");
        else begin
          readback_entry entry;
          snapshot_sums sums;
          sums = pending_sums[0];
          find_candidates(sums);
          foreach (sums.candidate_scale[k])
            candidates.push_back(next_set(sums, current_set, sums.candidate_scale[k], sums.candidate_mu[k]));
          if (cycle - sums.first_cycle > snapshot_cycles_max)
            snapshot_cycles_max = cycle - sums.first_cycle;
          entry = new();
          entry.start_cycle = cycle;
          entry.sets = candidates;
          readback_history.push_back(entry);
        end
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
          if (!set_mismatch)
            fail($sformatf("set %0d word %0d: got %h, expected %h (SCALE %0d, MU %0d)",
                           sets_received, kern_index, kern_data, candidates[0].word(kern_index),
                           candidates[0].scale, candidates[0].mu));
          set_mismatch = 1;
        end else
          candidates = matching;
        kern_index++;
        if (kern_index == KERNEL_WORDS) begin
          if (cycle - set_first_cycle + 1 > stream_cycles_max)
            stream_cycles_max = cycle - set_first_cycle + 1;
          if (candidates.size() > 0)
            current_set = candidates[0];
          if (pending_sums.size() > 0)
            void'(pending_sums.pop_front());
          sets_received++;
          sets_since_reset++;
          kern_index = 0;
          set_started = 0;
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
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_lock.get(1);
    axi_write_once(address, data, strobe, response);
    write_lock.put(1);
    if (response === DECERR)
      fail($sformatf("write to %h answered DECERR", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint address_cycle);
    read_lock.get(1);
    axi_read_once(address, data, response, address_cycle);
    read_lock.put(1);
    if (response === DECERR)
      fail($sformatf("read of %h answered DECERR", address));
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

    axi_step();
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
    if (address == CTRL_ADDR && strobe[0] && data[0])
      start_write_cycle = handshake;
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

    axi_step();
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

  function automatic logic [31:0] expected_status(bit busy);
    logic [7:0] dropped;
    dropped = (expected_dropped > 255) ? 8'd255 : 8'(expected_dropped);
    return {8'(sets_since_reset), dropped, 8'h00, 5'd0, 1'b0, current_set != null, busy};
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
    if (!aresetn || axi_low_edges > 0) begin
      writes_open <= 0;
      reads_open <= 0;
    end else begin
      writes_open <= writes_open + int'(s_axi_awvalid && s_axi_awready) - int'(s_axi_bvalid && s_axi_bready);
      reads_open <= reads_open + int'(s_axi_arvalid && s_axi_arready) - int'(s_axi_rvalid && s_axi_rready);
    end

  always @(posedge clk)
    if (!rst_n)
      kern_count <= 0;
    else if (kern_valid && kern_ready)
      kern_count <= (kern_last || kern_count == KERNEL_WORDS - 1) ? 0 : kern_count + 1;

  core_reset_quiet: assert property (@(posedge clk) (!rst_n && core_low_edges >= 2) |-> (!snap_ready && !kern_valid))
    else fail($sformatf("snap_ready %b kern_valid %b while rst_n is low", snap_ready, kern_valid));

  axi_reset_quiet: assert property (@(posedge aclk) (!aresetn && axi_low_edges >= 2)
                                    |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
    else fail("AXI handshake output high while aresetn is low");

  kern_last_position: assert property (@(posedge clk) disable iff (!rst_n)
                                       (kern_valid && kern_ready) |-> (kern_last == (kern_count == KERNEL_WORDS - 1)))
    else fail($sformatf("kern_last %b on stream word %0d", kern_last, kern_count));

  kern_hold: assert property (@(posedge clk) disable iff (!rst_n)
                              (kern_valid && !kern_ready) |=> (kern_valid && $stable(kern_data) && $stable(kern_last)))
    else fail("kern_valid dropped or kern_data changed before kern_ready");

  write_ready_pair: assert property (@(posedge aclk) disable iff (!aresetn)
                                     (s_axi_awready || s_axi_wready)
                                     |-> (s_axi_awready && s_axi_wready && s_axi_awvalid && s_axi_wvalid))
    else fail("awready and wready not raised together for a complete write");

  write_response_hold: assert property (@(posedge aclk) disable iff (!aresetn)
                                        (s_axi_bvalid && !s_axi_bready) |=> (s_axi_bvalid && $stable(s_axi_bresp)))
    else fail("bvalid dropped or bresp changed before bready");

  read_data_hold: assert property (@(posedge aclk) disable iff (!aresetn)
                                   (s_axi_rvalid && !s_axi_rready)
                                   |=> (s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp)))
    else fail("rvalid dropped or rdata changed before rready");

  write_response_owed: assert property (@(posedge aclk) disable iff (!aresetn || axi_low_edges > 0)
                                        s_axi_bvalid |-> (writes_open > 0))
    else fail("bvalid without an outstanding write");

  read_data_owed: assert property (@(posedge aclk) disable iff (!aresetn || axi_low_edges > 0)
                                   s_axi_rvalid |-> (reads_open > 0))
    else fail("rvalid without an outstanding read");

  read_address_idle: assert property (@(posedge aclk) disable iff (!aresetn)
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

    $display("regs: writes to read-only and unmapped addresses");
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

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "stalls": test_stalls();
      "framing": test_framing();
      "extremes": test_extremes();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_min": test_reset_min();
      "handoff": test_handoff();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d sets checked in %0d cycles", test_name, sets_received, cycle);
    finish_test();
  end

endmodule
