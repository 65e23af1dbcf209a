diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,6 +26,8 @@
 
 Read-back words are compared with every set that was current between the read address handshake and the data handshake, which allows the free choice at a swap. While the core is in reset the window must answer SLVERR with rdata 0.
 
+STATUS[4] (stream_stalled) is checked in every STATUS read. The bench notes each clk edge at which kern_valid is 1 and kern_ready is 0, sets its copy of the flag at the next edge, and clears it at an accepted start, where a set at the same edge wins, and during a core reset. The edge at which a start is taken and the edge that a read shows are not known to the cycle, so the bench keeps the values that the flag may hold after each edge, for a start taken 1 to 4 cycles after its write handshake, and checks a read only where every edge 1 to 6 cycles before its address handshake gives the same value. A start clears for certain only when a STATUS read has shown the block idle since the previous start. Up to 12 cycles after aresetn rises a read may also show 0, because the status register may still hold its reset value. Each run prints how many reads were checked and how many were left open, and fails if none was checked. The stall runs below check the exact edges.
+
 Assertions
 ----------
 
@@ -103,6 +105,43 @@
                prints ``FIGURE snapshot_cycles`` for these two sweeps
 ============== ==================================================================================== ============
 
+The following runs check STATUS[4] (stream_stalled, from release 1.3.1). The sign-off command allows twelve runs, so each of them runs in the entry of an existing run, after it in the same simulation (for example ``+test=regs,stall_address_map``). A run may name several tests separated by commas, each of which starts from both resets with its own watchdog.
+
+================== ===============================================================================
+Run                What it covers
+================== ===============================================================================
+stall_set          STATUS[4] stays 0 for a stream with kern_ready at 1 and for kern_ready low with
+                   no word offered. Then word 0 of 20 sets is held while STATUS is read without
+                   pause, the first beat one cycle later in each run. STATUS[3] falls at the edge
+                   that offers word 0, so the reads measure the read latency, which must come out
+                   as one value of 1 to 6 cycles. STATUS[4] must rise with the same latency at the
+                   edge after the first stall
+stall_clear        a start written with STATUS[4] at 1 and STATUS read 0 to 16 cycles after it.
+                   STATUS[4] must read as the inverse of busy in every read, and the reads must
+                   include both. A resend request and a start written while busy leave it at 1
+stall_shared_edge  with STATUS[4] at 1, one stall edge at each of 16 distances from a start write
+                   during a resend stream, and the two distances at the step again with every
+                   phase of the STATUS reads. STATUS[4] after the run must step once from 0 to 1
+                   as the stall moves later, which places the start one edge after the first
+                   stall that is kept, within 4 cycles of the handshake. For that stall STATUS[4]
+                   must read 1 throughout, and every read is compared with busy
+stall_before_start the same sweep with STATUS[4] at 0 before the start. A stall at the edge before
+                   the start shows after it, and for that stall STATUS[4] must read as busy in
+                   every read
+stall_core_reset   rst_n alone with word 0 held in a continuous run and the next capture running.
+                   STATUS reads 0x4 during the reset, STATUS[4] is 0 in a read in the first aclk
+                   cycle after the release and later with kern_ready still low, and the next held
+                   stream sets it again
+stall_axi_reset    aresetn alone during a stream and a capture with STATUS[4] at 1. In a read in
+                   the first aclk cycle after the release STATUS[4] must read as set_valid, and it
+                   stays 1 after the run that the reset ended. Then aresetn alone with STATUS[4]
+                   at 0 leaves it at 0
+stall_address_map  with STATUS[4] at 1, every word address from 0x000 to 0xFFC read and compared
+                   whole, the window against the set, and STATUS also with address bits 1:0 at 1
+                   to 3. Bit 4 reads 1 at STATUS only. The set must hold read-back words with bit
+                   4 at both values, and SCALE is read with its bit 4 at both values
+================== ===============================================================================
+
 The resend sweeps check each request against the streams around it. The bus is always valid and kern_ready is 1, so the first feeder read of the second pass comes 517 clk cycles after the snapshot's first beat (Seward-XTE specification, Snapshot budget). A request counts from the later of its write handshake and the end of a stream in progress, and it reaches clk within 4 clk cycles.
 
 ======================================= ====================================================================
@@ -171,6 +210,14 @@
                                  rst_n. Only a tile reset of a single edge would show a lost reset
                                  on these registers, and the top reads drain_valid only in a check
                                  of its own drain unit.
+stream_stalled, a set and a      A design whose start clear wins over a set at the same edge reads
+start at the same edge           like one whose start is taken one edge later, except for the state
+                                 between those two edges. The status register samples the clk side
+                                 on aclk, and a read shows the edge 3 cycles before its address
+                                 handshake, while the start is taken 2 cycles after its write
+                                 handshake. Both handshakes fall on aclk edges, so no read shows the
+                                 state after the start's own edge, and the shared edge run sees both
+                                 designs as the same step.
 xte_tile_drain, zero read past   The tile reads zeros for a drain_index of 11 to 15. The top's drain
 the last hold word               counter stays within 0 to 10, so no input of the top reaches the
                                  branch, and it is excluded from the top's coverage. It can be
diff -ruN a/tb/xte_tb.sv b/tb/xte_tb.sv
--- a/tb/xte_tb.sv
+++ b/tb/xte_tb.sv
@@ -150,9 +150,10 @@
 
   // Watchdog
   longint watchdog_limit = 40000;
+  longint watchdog_base = 0;
 
   always @(posedge clk)
-    if (cycle > watchdog_limit) begin
+    if (cycle - watchdog_base > watchdog_limit) begin
       fail($sformatf("watchdog expired after %0d cycles", cycle));
       finish_test();
     end
@@ -275,6 +276,7 @@
 
   // Kernel port driver
 
+  // Mode 4 leaves kern_ready to the run
   int kern_mode = 0;
   int kern_stall = 0;
 
@@ -283,6 +285,7 @@
       0: kern_ready = 1'b1;
       1: kern_ready = ($urandom_range(99) < 70);
       3: kern_ready = 1'b0;
+      4: ;
       default: begin
         if (kern_stall > 0) begin
           kern_stall--;
@@ -625,6 +628,146 @@
       fail($sformatf("read-back of word %0d returned %h, which no set current at the time holds", index, data));
   endfunction
 
+  // Stream stall flag, STATUS[4]
+
+  // Track the values that the flag may hold after each clk edge (bit 0 of an entry for 0, bit 1 for 1)
+  // A start clears the flag at one edge within RESEND_HANDOFF cycles of its write handshake, and a STATUS read shows
+  // the flag as it was after an edge 1 to STATUS_LAG cycles before its address handshake. A read is checked only
+  // where every such edge and start time gives the same value. The stall_set run measures the latency and fails
+  // where it lies outside these bounds.
+  localparam int STATUS_LAG = 6;
+  localparam int AXI_SETTLE = 12;
+  localparam int STALL_HISTORY = 4096;
+
+  logic [1:0] stall_history [STALL_HISTORY];
+  logic [1:0] stall_may = 2'b11;
+  logic [1:0] stall_waiting = 2'b00;
+  bit stall_window_certain = 0;
+  longint stall_window_last = 0;
+  longint stall_start_cycle = -1000;
+  bit stall_idle = 0;
+  bit stall_port = 0;
+  int reset_low_edges = 0;
+  int reset_high_edges = 0;
+  longint reset_release_cycle = 0;
+  longint axi_release_cycle = -1000;
+  longint stall_edges [$];
+  int stall_reads_checked = 0;
+  int stall_reads_open = 0;
+  bit status_log = 0;
+  longint status_log_cycle [$];
+  logic [31:0] status_log_data [$];
+
+  initial
+    foreach (stall_history[i])
+      stall_history[i] = 2'b11;
+
+  function automatic logic [1:0] stall_step(logic [1:0] values, bit set);
+    return (values != 2'b00 && set) ? 2'b10 : values;
+  endfunction
+
+  always @(posedge clk) begin
+    longint now;
+    logic [1:0] may;
+    logic [1:0] waiting;
+    now = cycle + 1;
+
+    // Set by the stall of the previous edge
+    may = stall_step(stall_may, stall_port);
+    waiting = stall_step(stall_waiting, stall_port);
+
+    // Clear by a start within its handoff, where a set at the same edge wins
+    if (stall_waiting != 2'b00) begin
+      may |= stall_port ? 2'b10 : 2'b01;
+      if (now >= stall_window_last) begin
+        if (!stall_window_certain)
+          may |= waiting;
+        waiting = 2'b00;
+      end
+    end
+
+    // Clear by a core reset, from the second or third edge after rst_n falls to the second or third after it rises
+    if (!rst_n) begin
+      reset_low_edges++;
+      reset_high_edges = 0;
+    end else if (reset_low_edges > 0) begin
+      reset_high_edges++;
+      if (reset_high_edges == 1)
+        reset_release_cycle = now;
+      if (reset_high_edges > 3)
+        reset_low_edges = 0;
+    end
+    if (reset_low_edges >= 3 && reset_high_edges <= 2) begin
+      may = stall_port ? 2'b11 : 2'b01;
+      waiting = 2'b00;
+      stall_idle = 1;
+    end else if (reset_low_edges >= 2 && reset_high_edges <= 3)
+      may |= stall_port ? 2'b11 : 2'b01;
+
+    stall_may = may;
+    stall_waiting = waiting;
+    stall_history[now % STALL_HISTORY] = may | waiting;
+
+    // Stall at this edge, which sets the flag at the next
+    stall_port = kern_valid === 1'b1 && kern_ready === 1'b0;
+    if (stall_port) begin
+      stall_edges.push_back(now);
+      if (stall_edges.size() > 100000)
+        void'(stall_edges.pop_front());
+    end
+  end
+
+  // Open the handoff of a start write
+  // The start clears for certain only when the block was seen idle and the core has been out of reset for a while.
+  function automatic void stall_start(longint handshake);
+    stall_may |= stall_waiting;
+    stall_waiting = stall_may;
+    stall_may = 2'b00;
+    stall_window_last = handshake + RESEND_HANDOFF;
+    stall_window_certain = stall_idle && rst_n && reset_low_edges == 0 && handshake >= reset_release_cycle + 8;
+    stall_idle = 0;
+    stall_start_cycle = handshake;
+  endfunction
+
+  // An AXI reset may take a start in its handoff
+  always @(negedge aresetn)
+    stall_window_certain = 0;
+
+  always @(posedge aresetn)
+    axi_release_cycle = cycle;
+
+  // Check STATUS[4] of a read against the flag's history
+  function automatic void check_stall_read(longint address_cycle, logic [31:0] data);
+    logic [1:0] values;
+    if (status_log) begin
+      status_log_cycle.push_back(address_cycle);
+      status_log_data.push_back(data);
+    end
+
+    // A read that shows busy at 0 after the last start's handoff sees an idle block
+    if (!data[0] && address_cycle >= stall_start_cycle + RESEND_HANDOFF + STATUS_LAG)
+      stall_idle = 1;
+
+    if (address_cycle <= STATUS_LAG || cycle - address_cycle >= STALL_HISTORY - STATUS_LAG) begin
+      stall_reads_open++;
+      return;
+    end
+    values = 2'b00;
+    for (longint edge_index = address_cycle - STATUS_LAG; edge_index < address_cycle; edge_index++)
+      values |= stall_history[edge_index % STALL_HISTORY];
+
+    // The status register may still hold its reset value just after an AXI reset
+    if (address_cycle <= axi_release_cycle + AXI_SETTLE)
+      values |= 2'b01;
+    if (values == 2'b01 || values == 2'b10) begin
+      stall_reads_checked++;
+      if (data[4] !== values[1])
+        fail($sformatf("STATUS[4] %b in a read with its address handshake at cycle %0d, expected %b (STATUS %h)",
+                       data[4], address_cycle, values[1], data));
+    end else
+      stall_reads_open++;
+  endfunction
+
   // AXI4-Lite master
 
   longint write_handshake_cycle = 0;
@@ -655,6 +798,8 @@
     read_lock.put(1);
     if (response === DECERR)
       fail($sformatf("read of %h answered DECERR", address));
+    if (address[11:2] == STATUS_ADDR[11:2] && response === OKAY)
+      check_stall_read(address_cycle, data);
   endtask
 
   task automatic axi_write_once(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
@@ -706,8 +851,10 @@
     end
     handshake = cycle;
     write_handshake_cycle = handshake;
-    if (address == CTRL_ADDR && strobe[0] && data[0])
+    if (address == CTRL_ADDR && strobe[0] && data[0]) begin
       start_write_cycle = handshake;
+      stall_start(handshake);
+    end
 
     // A resend with no current set or during a core reset is dropped
     if (address == KCMD_ADDR && strobe[0] && data[0]) begin
@@ -848,6 +995,10 @@
 
   task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
     logic [31:0] data;
+
+    // Leave STATUS[4] to the stall check of every STATUS read
+    if (address[11:2] == STATUS_ADDR[11:2])
+      mask[4] = 1'b0;
     read_register(address, data);
     if ((data & mask) !== (expected & mask))
       fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, expected, mask));
@@ -2365,13 +2516,566 @@
       fail($sformatf("a snapshot took %0d cycles, more than 1000", snapshot_cycles_max));
   endtask
 
-  // Run selection
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-    $display("test %s, seed %0d", test_name, seed);
-    case (test_name)
+  // Stream stall flag runs
+
+  task automatic expect_stalled(bit value, string when);
+    logic [31:0] status;
+    read_register(STATUS_ADDR, status);
+    if (status[4] !== value)
+      fail($sformatf("STATUS[4] %b %s, expected %b (STATUS %h)", status[4], when, value, status));
+  endtask
+
+  // Hold kern_ready low for one clk edge, the one after which cycle reads at
+  task automatic stall_at(longint at);
+    while (cycle < at - 1)
+      @(negedge clk);
+    kern_ready = 1'b0;
+    @(negedge clk);
+    kern_ready = 1'b1;
+  endtask
+
+  // Set the flag on a resend stream held for a few cycles
+  task automatic hold_resend(int cycles);
+    kern_mode = 3;
+    resend();
+    wait_offer();
+    wait_cycles(cycles);
+    kern_mode = 0;
+    wait_resend_quiet();
+  endtask
+
+  // Narrow the read latency by one read of a field that changes at a known edge
+  function automatic void narrow_latency(longint distance, bit changed, inout longint low, inout longint high);
+    if (changed && distance < high)
+      high = distance;
+    if (!changed && distance + 1 > low)
+      low = distance + 1;
+  endfunction
+
+  // Time STATUS[4] against STATUS[3] on held sets
+  // A request written during a snapshot's second pass is served by that snapshot's set, so STATUS[3] falls at the
+  // edge that offers word 0. kern_ready is low from before that edge, so the first stall is at the next edge and
+  // STATUS[4] rises at the edge after it. The first beat moves by one clk cycle from run to run and the polling by
+  // one aclk cycle every second run, so the reads fall at every distance from both changes, and each read narrows
+  // the latency from such an edge to the read's address handshake.
+  task automatic measure_stall_latency(int runs, output longint latency);
+    longint first;
+    longint offer;
+    longint stall;
+    longint pending_low;
+    longint pending_high;
+    longint stalled_low;
+    longint stalled_high;
+    longint read_cycle [$];
+    logic [31:0] read_data [$];
+    longint read_offer [$];
+    longint read_stall [$];
+    logic [31:0] status;
+    int captures;
+    int offers;
+    int shown;
+    pending_low = 0;
+    pending_high = 1000;
+    stalled_low = 0;
+    stalled_high = 1000;
+    for (int run = 0; run < runs; run++) begin
+      kern_mode = 0;
+      captures = captures_started;
+      start_run(0);
+      while (!snap_ready)
+        @(negedge clk);
+      wait_cycles(run);
+      push_good();
+      wait_captures(captures + 1);
+      first = capture_first_cycle;
+      while (cycle < first + PASS2_FIRST_READ + 30)
+        @(negedge clk);
+      resend();
+
+      // Hold word 0 and poll STATUS across it
+      while (cycle < first + 820)
+        @(negedge clk);
+      kern_mode = 3;
+      stall_edges.delete();
+      offers = stream_offer.size();
+      repeat (run / 2)
+        axi_step();
+      status_log_cycle.delete();
+      status_log_data.delete();
+      status_log = 1;
+      while ((stream_offer.size() == offers || cycle < stream_offer[stream_offer.size() - 1] + 40)
+             && cycle < first + 1400)
+        read_register(STATUS_ADDR, status);
+      status_log = 0;
+      if (stream_offer.size() == offers || stall_edges.size() == 0) begin
+        fail("no held word 0 while STATUS was polled");
+        return;
+      end
+      offer = stream_offer[stream_offer.size() - 1];
+      stall = stall_edges[0];
+      foreach (status_log_cycle[i]) begin
+        read_cycle.push_back(status_log_cycle[i]);
+        read_data.push_back(status_log_data[i]);
+        read_offer.push_back(offer);
+        read_stall.push_back(stall);
+        narrow_latency(status_log_cycle[i] - offer, !status_log_data[i][3], pending_low, pending_high);
+        narrow_latency(status_log_cycle[i] - (stall + 1), status_log_data[i][4], stalled_low, stalled_high);
+      end
+      kern_mode = 0;
+      wait_idle();
+      wait_resend_quiet();
+    end
+
+    $display("%s: %0d STATUS reads across %0d held sets: STATUS[3] gives a latency of %0d to %0d cycles, STATUS[4] %0d to %0d",
+             test_name, read_cycle.size(), runs, pending_low, pending_high, stalled_low, stalled_high);
+    latency = pending_low;
+    if (pending_low > pending_high)
+      fail("the STATUS[3] reads fit no single read latency");
+    else if (pending_low != pending_high)
+      fail($sformatf("the STATUS[3] reads leave the read latency open from %0d to %0d cycles", pending_low, pending_high));
+    else if (latency < 1 || latency > STATUS_LAG)
+      fail($sformatf("read latency %0d cycles, outside the 1 to %0d that the stall check allows", latency, STATUS_LAG));
+    else if (latency < stalled_low || latency > stalled_high) begin
+      fail($sformatf("STATUS[4] reads fit a latency of %0d to %0d cycles from the edge after the first stall, STATUS[3] reads %0d",
+                     stalled_low, stalled_high, latency));
+      shown = 0;
+      foreach (read_cycle[i])
+        if (read_data[i][4] !== (read_cycle[i] - latency >= read_stall[i] + 1) && shown < 8) begin
+          $display("  read at cycle %0d: word 0 offered at edge %0d, first stall at edge %0d, STATUS[3] %b, STATUS[4] %b, expected %b",
+                   read_cycle[i], read_offer[i], read_stall[i], read_data[i][3], read_data[i][4],
+                   !read_data[i][4]);
+          shown++;
+        end
+    end else
+      $display("%s: STATUS shows the edge %0d cycles before a read's address handshake, and STATUS[4] rises at the edge after the first stall",
+               test_name, latency);
+  endtask
+
+  task automatic test_stall_set();
+    longint latency;
+    watchdog_limit = 60000;
+    reset_both();
+    kern_mode = 0;
+    set_params(16'hA000, 2);
+
+    $display("stall_set: a set streamed with kern_ready at 1 leaves STATUS[4] at 0");
+    one_shot_good();
+    expect_stalled(0, "after a stream with kern_ready at 1");
+
+    $display("stall_set: kern_ready low with no word offered leaves it at 0");
+    kern_mode = 3;
+    wait_cycles(100);
+    expect_stalled(0, "with kern_ready low and no word offered");
+    kern_mode = 0;
+
+    $display("stall_set: word 0 held on 20 sets, STATUS read without pause across it");
+    measure_stall_latency(20, latency);
+  endtask
+
+  task automatic test_stall_clear();
+    longint offset;
+    logic [31:0] status;
+    int reads_before;
+    int reads_after;
+    int captures;
+    watchdog_limit = 40000;
+    reset_both();
+    kern_mode = 0;
+    set_params(16'h9000, 1);
+    one_shot_good();
+
+    $display("stall_clear: STATUS read 0 to 16 cycles after a start written with STATUS[4] at 1");
+    reads_before = 0;
+    reads_after = 0;
+    for (int distance = 0; distance <= 16; distance++) begin
+      hold_resend(4);
+      expect_stalled(1, "after a held resend stream");
+      push_good();
+      probe_status(0, distance, offset, status);
+      if (status[4] === status[0])
+        fail($sformatf("STATUS read %0d cycles after a start's write handshake: busy %b and STATUS[4] %b, expected STATUS[4] to fall as busy rises",
+                       offset, status[0], status[4]));
+      if (status[0])
+        reads_after++;
+      else
+        reads_before++;
+      wait_idle();
+      expect_stalled(0, "after a run with kern_ready at 1");
+    end
+    if (reads_before == 0 || reads_after == 0)
+      fail($sformatf("the STATUS reads did not straddle the start: %0d before it and %0d after it", reads_before, reads_after));
+    $display("stall_clear: %0d reads before the start was taken and %0d after it", reads_before, reads_after);
+
+    $display("stall_clear: a resend request leaves it set");
+    hold_resend(4);
+    resend();
+    wait_resend_quiet();
+    expect_stalled(1, "after a resend stream with kern_ready at 1");
+
+    $display("stall_clear: a start written while busy leaves it set");
+    snap_refill = 1;
+    captures = captures_started;
+    start_run(1);
+    wait_captures(captures + 1);
+    wait_cycles(820);
+    kern_mode = 3;
+    wait_offer();
+    wait_cycles(4);
+    kern_mode = 0;
+    wait_captures(captures + 2);
+    expect_stalled(1, "in a continuous run after a held word");
+    start_run(1);
+    wait_cycles(20);
+    expect_stalled(1, "after a start written while busy");
+    write_register(CTRL_ADDR, 32'h0, 4'b0001);
+    wait_idle(9000);
+    snap_refill = 0;
+    beat_queue.delete();
+    last_queue.delete();
+    check_status_idle(1);
+    expect_stalled(1, "after the continuous run");
+  endtask
+
+  // Sweep one stall edge across a start's handoff
+  // A resend stream keeps kern_valid at 1 while a one-shot run is started on the idle block, and kern_ready is low
+  // for exactly one edge at a given distance from the start write. The flag after the run shows whether the start
+  // cleared that stall. The first distance whose stall survives lies one edge before the start is taken, so the
+  // sweep finds that edge, and the STATUS reads during each handoff are compared with busy against it.
+  longint sweep_stall [$];
+  bit sweep_after [$];
+  longint sweep_read_offset [$];
+  logic [31:0] sweep_read_data [$];
+  int sweep_read_run [$];
+
+  task automatic stall_sweep_run(bit preset, int distance, int phase);
+    longint origin;
+    logic [31:0] status;
+    int run;
+    run = sweep_stall.size();
+    kern_mode = 4;
+    kern_ready = 1'b1;
+    resend();
+    wait_offer();
+    if (preset)
+      stall_at(cycle + 2);
+    wait_cycles(10);
+    push_good();
+    axi_step();
+    origin = cycle;
+    stall_edges.delete();
+    status_log_cycle.delete();
+    status_log_data.delete();
+    status_log = 1;
+    fork
+      start_run(0);
+      stall_at(origin + 1 + distance);
+      begin
+        repeat (phase)
+          axi_step();
+        while (cycle < origin + 40)
+          read_register(STATUS_ADDR, status);
+      end
+    join
+    status_log = 0;
+    kern_mode = 0;
+    if (stall_edges.size() != 1) begin
+      fail($sformatf("%0d stall edges in a sweep run, expected 1", stall_edges.size()));
+      sweep_stall.push_back(-1000);
+    end else
+      sweep_stall.push_back(stall_edges[0] - start_write_cycle);
+    foreach (status_log_cycle[i]) begin
+      sweep_read_offset.push_back(status_log_cycle[i] - start_write_cycle);
+      sweep_read_data.push_back(status_log_data[i]);
+      sweep_read_run.push_back(run);
+    end
+    wait_idle();
+    wait_resend_quiet();
+    read_register(STATUS_ADDR, status);
+    sweep_after.push_back(status[4]);
+
+    // Leave the flag clear for the next run
+    if (!preset && status[4]) begin
+      one_shot_good();
+      expect_stalled(0, "after a run with kern_ready at 1");
+    end
+  endtask
+
+  task automatic stall_sweep(bit preset);
+    longint cleared_last;
+    longint survived_first;
+    longint taken;
+    int again;
+    int checked;
+    watchdog_limit = 120000;
+    reset_both();
+    kern_mode = 0;
+    set_params(16'hB400, 1);
+    one_shot_good();
+    sweep_stall.delete();
+    sweep_after.delete();
+    sweep_read_offset.delete();
+    sweep_read_data.delete();
+    sweep_read_run.delete();
+
+    $display("%s: one stall edge 1 to 16 cycles after the start write begins, STATUS[4] %0d before it",
+             test_name, preset);
+    for (int distance = 0; distance < 16; distance++)
+      stall_sweep_run(preset, distance, distance % 4);
+
+    // Find the step
+    cleared_last = -1000;
+    survived_first = 1000;
+    foreach (sweep_stall[i])
+      if (sweep_stall[i] > -1000) begin
+        if (!sweep_after[i] && sweep_stall[i] > cleared_last)
+          cleared_last = sweep_stall[i];
+        if (sweep_after[i] && sweep_stall[i] < survived_first)
+          survived_first = sweep_stall[i];
+      end
+    if (cleared_last == -1000 || survived_first == 1000) begin
+      fail($sformatf("the sweep did not straddle the start: last cleared stall at %0d, first kept at %0d",
+                     cleared_last, survived_first));
+      return;
+    end
+
+    // Repeat the two stalls next to the step with every phase of the STATUS reads
+    again = sweep_stall.size();
+    for (int k = 0; k < again; k++)
+      if (sweep_stall[k] == survived_first || sweep_stall[k] == survived_first - 1)
+        for (int phase = 0; phase < 4; phase++)
+          if (phase != k % 4)
+            stall_sweep_run(preset, k, phase);
+
+    // Check the step again with every run
+    cleared_last = -1000;
+    survived_first = 1000;
+    foreach (sweep_stall[i])
+      if (sweep_stall[i] > -1000) begin
+        if (!sweep_after[i] && sweep_stall[i] > cleared_last)
+          cleared_last = sweep_stall[i];
+        if (sweep_after[i] && sweep_stall[i] < survived_first)
+          survived_first = sweep_stall[i];
+      end
+    if (cleared_last + 1 != survived_first) begin
+      fail($sformatf("STATUS[4] after the run does not step once: a stall %0d edges after the write handshake was cleared, one %0d edges after it kept",
+                     cleared_last, survived_first));
+      foreach (sweep_stall[i])
+        $display("  stall at handshake %s%0d: STATUS[4] %b after the run", sweep_stall[i] < 0 ? "" : "+",
+                 sweep_stall[i], sweep_after[i]);
+      return;
+    end
+    taken = survived_first + 1;
+    if (taken < 1 || taken > RESEND_HANDOFF)
+      fail($sformatf("the start is taken %0d edges after its write handshake, outside 1 to %0d", taken, RESEND_HANDOFF));
+
+    // Compare every STATUS read with busy
+    checked = 0;
+    foreach (sweep_read_data[i]) begin
+      longint stall;
+      bit busy;
+      bit flag;
+      bit bad;
+      stall = sweep_stall[sweep_read_run[i]];
+      busy = sweep_read_data[i][0];
+      flag = sweep_read_data[i][4];
+      if (stall == -1000)
+        continue;
+      if (preset)
+        bad = (stall == taken - 1) ? !flag : (stall < taken - 1) ? (flag == busy) : (!busy && !flag);
+      else
+        bad = (stall == taken - 1) ? (flag != busy) : (stall < taken - 1) ? (busy && flag) : (!busy && flag);
+      checked++;
+      if (bad)
+        fail($sformatf("STATUS read at handshake %s%0d with the stall at handshake %s%0d: busy %b, STATUS[4] %b",
+                       sweep_read_offset[i] < 0 ? "" : "+", sweep_read_offset[i], stall < 0 ? "" : "+", stall,
+                       busy, flag));
+    end
+    $display("%s: a stall at the start write's handshake +%0d shows after the start, one at +%0d does not, so the start is taken at +%0d",
+             test_name, survived_first, cleared_last, taken);
+    $display("%s: %0d runs, %0d STATUS reads compared with busy", test_name, sweep_stall.size(), checked);
+  endtask
+
+  task automatic test_stall_shared_edge();
+    stall_sweep(1);
+  endtask
+
+  task automatic test_stall_before_start();
+    stall_sweep(0);
+  endtask
+
+  task automatic test_stall_core_reset();
+    logic [31:0] status;
+    int captures;
+    watchdog_limit = 20000;
+    reset_both();
+    set_params(16'hC000, 2);
+    kern_mode = 0;
+    snap_refill = 1;
+
+    $display("stall_core_reset: continuous run, first set held on the kernel port");
+    captures = captures_started;
+    start_run(1);
+    wait_captures(captures + 1);
+    wait_cycles(820);
+    kern_mode = 3;
+    wait_offer();
+    wait_cycles(20);
+    expect_stalled(1, "with word 0 held");
+
+    $display("stall_core_reset: rst_n alone with the word held and the next capture running");
+    random_phase();
+    rst_n = 1'b0;
+    wait_cycles(10);
+    read_register(STATUS_ADDR, status);
+    if (status !== 32'h0000_0004)
+      fail($sformatf("STATUS %h during the core reset, expected 00000004", status));
+    random_phase();
+    rst_n = 1'b1;
+
+    // Read in the first aclk cycle after the release
+    read_register(STATUS_ADDR, status);
+    if (status[4])
+      fail($sformatf("STATUS %h in the first aclk cycle after rst_n rose, expected STATUS[4] at 0", status));
+    if (status[2] == 0 && status !== 32'h0)
+      fail($sformatf("STATUS %h just after core reset, expected 0 or core_reset", status));
+    wait_cycles(20);
+    expect_stalled(0, "after the core reset");
+    wait_cycles(200);
+    expect_stalled(0, "with kern_ready low and no word offered after the core reset");
+
+    $display("stall_core_reset: the next stall sets it again");
+    snap_refill = 0;
+    beat_queue.delete();
+    last_queue.delete();
+    write_register(CTRL_ADDR, 32'h0, 4'b0001);
+    kern_mode = 0;
+    one_shot_good();
+    expect_stalled(0, "after a run with kern_ready at 1");
+    hold_resend(3);
+    expect_stalled(1, "after a held resend stream");
+    check_status_idle(0);
+  endtask
+
+  task automatic test_stall_axi_reset();
+    logic [31:0] status;
+    int captures;
+    watchdog_limit = 20000;
+    reset_both();
+    set_params(16'hC000, 2);
+    kern_mode = 0;
+    snap_refill = 1;
+
+    $display("stall_axi_reset: continuous run, first set held on the kernel port for 20 cycles");
+    captures = captures_started;
+    start_run(1);
+    wait_captures(captures + 1);
+    wait_cycles(820);
+    kern_mode = 3;
+    wait_offer();
+    wait_cycles(20);
+    kern_mode = 0;
+    expect_stalled(1, "after word 0 was held");
+
+    $display("stall_axi_reset: aresetn alone during the stream and the next capture");
+    while (!(kern_valid && snap_ready))
+      @(negedge clk);
+    random_phase();
+    pulse_axi_reset(4);
+
+    // Read in the first aclk cycle after the release, where STATUS[4] shows as set_valid does
+    read_register(STATUS_ADDR, status);
+    if (status[4] !== status[1])
+      fail($sformatf("STATUS %h in the first aclk cycle after aresetn rose, expected STATUS[4] to read as set_valid", status));
+    $display("stall_axi_reset: first read after the release gave STATUS %h", status);
+    expect_stalled(1, "after the AXI reset");
+    wait_idle(9000);
+    snap_refill = 0;
+    beat_queue.delete();
+    last_queue.delete();
+    expect_stalled(1, "after the run that the AXI reset ended");
+
+    $display("stall_axi_reset: aresetn alone with the flag clear");
+    one_shot_good();
+    expect_stalled(0, "after a run with kern_ready at 1");
+    random_phase();
+    pulse_axi_reset(4);
+    read_register(STATUS_ADDR, status);
+    if (status[4])
+      fail($sformatf("STATUS %h in the first aclk cycle after aresetn rose, expected STATUS[4] at 0", status));
+    wait_cycles(20);
+    expect_stalled(0, "after the AXI reset");
+    check_status_idle(0);
+  endtask
+
+  // Read every word address with the flag set
+  task automatic test_stall_address_map();
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] response;
+    longint address_cycle;
+    int window_ones;
+    int window_zeros;
+    watchdog_limit = 40000;
+    reset_both();
+    kern_mode = 0;
+    set_params(16'hA5E3, 3);
+    one_shot_good();
+    hold_resend(4);
+    write_register(CTRL_ADDR, 32'h0000_0002, 4'b0001);
+    expect_stalled(1, "after a held resend stream");
+
+    $display("stall_address_map: every word address from 0x000 to 0xFFC read with STATUS[4] at 1");
+    window_ones = 0;
+    window_zeros = 0;
+    for (int word = 0; word < 1024; word++) begin
+      logic [11:0] address;
+      address = 12'(4 * word);
+      axi_read(address, data, response, address_cycle);
+      if (response !== OKAY) begin
+        fail($sformatf("read of %h: response %b", address, response));
+        continue;
+      end
+      if (address >= READBACK_ADDR) begin
+        check_readback(word - 512, data, address_cycle, cycle);
+        if (word - 512 < READBACK_WORDS) begin
+          if (data[4])
+            window_ones++;
+          else
+            window_zeros++;
+        end
+        continue;
+      end
+      case (address)
+        CTRL_ADDR: expected = 32'h0000_0002;
+        STATUS_ADDR: expected = expected_status(0) | 32'h10;
+        SCALE_ADDR: expected = 32'h0000_A5E3;
+        MU_ADDR: expected = 32'h0000_0003;
+        default: expected = 32'h0;
+      endcase
+      if (data !== expected)
+        fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
+    end
+
+    $display("stall_address_map: STATUS with address bits 1:0 set, and SCALE with bit 4 set");
+    for (int low = 1; low < 4; low++) begin
+      read_register(STATUS_ADDR | 12'(low), data);
+      if (data !== (expected_status(0) | 32'h10))
+        fail($sformatf("read of %h returned %h, expected %h", STATUS_ADDR | 12'(low), data, expected_status(0) | 32'h10));
+    end
+    write_register(SCALE_ADDR, 32'h0000_0010);
+    expect_register(SCALE_ADDR, 32'h0000_0010);
+    write_register(SCALE_ADDR, 32'h0000_FFEF);
+    expect_register(SCALE_ADDR, 32'h0000_FFEF);
+    write_register(CTRL_ADDR, 32'h0, 4'b0001);
+    $display("stall_address_map: %0d read-back words with bit 4 at 1 and %0d at 0", window_ones, window_zeros);
+    if (window_ones == 0 || window_zeros == 0)
+      fail("the set gave no read-back word with bit 4 at 1, or none at 0");
+    expect_stalled(1, "after the address sweep");
+  endtask
+
+  // Run one test by name
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "backpressure": test_backpressure();
       "stalls": test_stalls();
@@ -2384,9 +3088,41 @@
       "handoff": test_handoff();
       "cases": test_cases();
       "resend": test_resend();
-      default: fail($sformatf("unknown test %s", test_name));
+      "stall_set": test_stall_set();
+      "stall_clear": test_stall_clear();
+      "stall_shared_edge": test_stall_shared_edge();
+      "stall_before_start": test_stall_before_start();
+      "stall_core_reset": test_stall_core_reset();
+      "stall_axi_reset": test_stall_axi_reset();
+      "stall_address_map": test_stall_address_map();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Run selection
+  // A run may name several tests, separated by commas. Each starts from both resets, and its watchdog counts
+  // from its own first cycle.
+  initial begin
+    int first;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    $display("test %s, seed %0d", test_name, seed);
+    first = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name[index] == ",") begin
+        watchdog_base = cycle;
+        if (first > 0)
+          $display("test %s from cycle %0d", test_name.substr(first, index - 1), cycle);
+        run_test(test_name.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
     $display("%s: %0d sets checked in %0d cycles", test_name, sets_received, cycle);
+    $display("%s: STATUS[4] checked in %0d STATUS reads, %0d reads fell within a handoff", test_name,
+             stall_reads_checked, stall_reads_open);
+    if (stall_reads_checked == 0)
+      fail("no STATUS read was checked for STATUS[4]");
     finish_test();
   end
 
