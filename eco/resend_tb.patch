--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,7 +20,9 @@
 
 The SCALE and MU of a snapshot are taken from the register values that the bench has written. Writes that land within 16 cycles of a capture start, and AXI resets, leave two candidate pairs, because the interface leaves that order free. The scoreboard then keeps every candidate set that matches the words seen so far and fails when none is left. Every other write is placed far from a capture start, so a set built with two values of SCALE or MU always fails.
 
-Each streamed set is compared word by word, ``kern_last`` must come exactly on word 191, and the set becomes ``h`` for the next one. A core reset clears ``h``, the pending snapshots and any set in flight, so the next set must start at word 0 and use ``h = 0``.
+Each streamed set is compared word by word, ``kern_last`` must come exactly on word 175, and the set becomes ``h`` for the next one. A core reset clears ``h``, the pending snapshots and any set in flight, so the next set must start at word 0 and use ``h = 0``.
+
+A stream can also be a resend of the current set (Seward-XTE interface, Registers, KCMD). The scoreboard keeps both the next set and the current set as candidates until the words tell them apart, which takes several words because the leading words of every set are 0. A resend stream must equal the current set exactly, leaves ``h`` and the pending snapshots as they are, and is not counted as a set. It fails unless a resend request is open. A request is recorded at its write handshake, unless no set is current or the core is in reset, and it is served by the next stream that starts after it. A request written within 12 clk cycles before word 0 of a stream may be served by that stream or by the next one, because the handoff and the stream's own read latency are not specified to the cycle. A request still open at the end of a run is a miss.
 
 Read-back words are compared with every set that was current between the read address handshake and the data handshake, which allows the free choice at a swap. While the core is in reset the window must answer SLVERR with rdata 0.
 
@@ -36,7 +38,7 @@
                           kern_valid are 0, so no beat or word is transferred
 axi_reset_quiet           from the third aclk edge after aresetn falls until it rises, awready,
                           wready, arready, bvalid and rvalid are 0
-kern_last_position        kern_last is 1 on word 191 of a set and on no other word
+kern_last_position        kern_last is 1 on word 175 of a set and on no other word
 kern_hold                 kern_valid, kern_data and kern_last hold until kern_ready
 write_ready_pair          awready and wready rise together, and only for a complete write request
 write_response_hold       bvalid and bresp hold until bready
@@ -49,7 +51,7 @@
 Runs
 ----
 
-Review items refer to the table in Seward-XTE design review.
+Review items refer to the table in Seward-XTE design review. Items E1 to E5 are from its review of the kernel resend change.
 
 ============== ==================================================================================== ============
 Run            What it covers                                                                       Review
@@ -89,8 +91,35 @@
 cases          the case files in tests/cases, with exact comparison against the model's sets,       R1, R2
                one-shot for single, random and extremes, continuous with SCALE and MU written
                during the previous capture for back_to_back and scale_mu_change
+resend         KCMD with no set (dropped, no stream, STATUS[3] at 0), KCMD read as 0 with CTRL     E1, E2,
+               unchanged, a resend with the block idle, KCMD without wstrb[0] or bit 0, a stream    E4, E5
+               held by kern_ready with two requests merged behind it, the request's handoff against
+               the start's (STATUS reads at each offset around the write), an AXI reset with a request
+               pending, a core reset during a resend stream with a request pending (SLVERR, no
+               stream after it), and requests at random times in a continuous run with kern_ready
+               random and read-backs. Then a request in every aclk cycle of a one-shot run, from
+               the start write to past its stream, and of the snapshot period of a continuous
+               run, each beside a read-back and followed by a STATUS read. The run prints
+               ``FIGURE snapshot_cycles`` for these two sweeps
 ============== ==================================================================================== ============
 
+The resend sweeps check each request against the streams around it. The bus is always valid and kern_ready is 1, so the first feeder read of the second pass comes 517 clk cycles after the snapshot's first beat (Seward-XTE specification, Snapshot budget). A request counts from the later of its write handshake and the end of a stream in progress, and it reaches clk within 4 clk cycles.
+
+======================================= ====================================================================
+Request                                 Expected streams
+======================================= ====================================================================
+before the second pass, by 4 cycles     one resend stream before the next set, word 0 within 96 clk cycles
+                                        of the request, and none after the set
+within 4 cycles of the second pass      at most one resend stream before the next set, none after it
+after the second pass                   no resend stream, the next set serves it
+within 12 cycles before a swap's word 0 no resend stream before the set, at most one after it (E4)
+with no set to come                     one resend stream, word 0 within 96 clk cycles
+======================================= ====================================================================
+
+The handoff check writes CTRL.start to an idle block 17 times and KCMD 17 times behind a stream that kern_ready holds, each time with one STATUS read started 0 to 16 clk cycles after the write, so that the reads fall from before the write's handshake to after the crossing. A request crosses by the start's register handoff and STATUS[3] is 1 from the edge at which it arrives, as STATUS.busy is from an accepted start, and both come back through the status registers (Seward-XTE interface, Kernel resend). So at every offset from the write's handshake that both kinds of read reached, resend_pending must read as busy did, and the reads must include both values, or the check fails. A request that reached clk later than a start, by one aclk cycle, fails it.
+
+STATUS[3] read after a request must be 1 when the request reached clk at least 6 cycles before the read and the serving stream offers word 0 more than 8 cycles after it, and 0 when word 0 was offered at least 6 cycles before the read. In the two ambiguous rows the STATUS read is not checked. Every snapshot must reach word 0 of its set within 1,000 clk cycles of its first beat.
+
 Running the testbench
 ---------------------
 
@@ -102,7 +131,7 @@
         tb/xte_ref_pkg.sv tb/xte_tb.sv
     build/bench/Vxte_tb +test=workload +seed=1 +period_ns=0.8889
 
-Give ``+period_ns`` last. Every run takes well under a second of simulation time in Verilator at this size.
+Give ``+period_ns`` last. Every run except resend takes well under a second in Verilator at this size. The resend run simulates about 952,000 clk cycles and takes about 16 to 20 seconds.
 
 Known misses
 ------------
--- a/tb/xte_tb.sv
+++ b/tb/xte_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [11:0] STATUS_ADDR = 12'h004;
   localparam logic [11:0] SCALE_ADDR = 12'h008;
   localparam logic [11:0] MU_ADDR = 12'h00C;
+  localparam logic [11:0] KCMD_ADDR = 12'h010;
   localparam logic [11:0] READBACK_ADDR = 12'h800;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -138,6 +139,8 @@
   endfunction
 
   task automatic finish_test();
+    foreach (resend_open[i])
+      fail($sformatf("resend request written at cycle %0d was never served", resend_open[i]));
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -364,6 +367,53 @@
     snap_ready_before = snap_ready;
   end
 
+  // Resend requests and the streams that serve them
+
+  // A request counts from the write handshake and reaches clk within RESEND_HANDOFF cycles, by the start handoff.
+  // A stream that starts within SWAP_WINDOW cycles of the handshake may or may not serve it, so such a request
+  // is kept as maybe served until the next stream.
+  localparam int RESEND_HANDOFF = 4;
+  localparam int RESEND_BOUND = 92;
+  localparam int SWAP_WINDOW = 12;
+  localparam int PASS2_FIRST_READ = 256 + 2 + LEAD_IN + BEATS;
+
+  longint resend_open [$];
+  longint resend_maybe [$];
+  int resend_streams = 0;
+  int resend_dropped = 0;
+  longint stream_offer [$];
+  longint stream_end [$];
+  longint stream_first_beat [$];
+  bit stream_repeat [$];
+
+  function automatic void clear_resend();
+    resend_open.delete();
+    resend_maybe.delete();
+  endfunction
+
+  function automatic bit resend_owed();
+    return resend_open.size() > 0 || resend_maybe.size() > 0;
+  endfunction
+
+  // Settle the requests that a stream offered at this cycle serves
+  function automatic void settle_resend(longint offer, bit resent);
+    longint still_open [$];
+    bit caused;
+    caused = resend_maybe.size() > 0;
+    foreach (resend_open[i])
+      if (resend_open[i] < offer - 2)
+        caused = 1;
+    if (resent && !caused)
+      fail("stream repeats the current set with no resend request");
+    resend_maybe.delete();
+    foreach (resend_open[i])
+      if (resend_open[i] >= offer)
+        still_open.push_back(resend_open[i]);
+      else if (resend_open[i] >= offer - SWAP_WINDOW)
+        resend_maybe.push_back(resend_open[i]);
+    resend_open = still_open;
+  endfunction
+
   // Kernel monitor and scoreboard
 
   class readback_entry;
@@ -373,6 +423,8 @@
 
   int kern_index = 0;
   bit set_started = 0;
+  bit set_decided = 0;
+  bit set_repeat = 0;
   bit set_mismatch = 0;
   longint set_first_cycle = 0;
   kernel_set candidates [$];
@@ -397,14 +449,66 @@
   function automatic void clear_kernel();
     kern_index = 0;
     set_started = 0;
+    set_decided = 0;
+    set_repeat = 0;
     candidates.delete();
     current_set = null;
     sets_since_reset = 0;
+    clear_resend();
+    if (stream_end.size() > 0 && stream_end[stream_end.size() - 1] < 0)
+      stream_end[stream_end.size() - 1] = cycle;
   endfunction
 
   initial
     push_zero_set();
 
+  // Decide between a new set and a resend stream once the candidates disagree
+  // Several leading words are 0 in every set, because lanes 0 and 7 lack neighbors, so word 0 rarely decides.
+  snapshot_sums stream_sums;
+  readback_entry stream_entry;
+
+  function automatic void decide(bit resent);
+    kernel_set kept [$];
+    set_decided = 1;
+    set_repeat = resent;
+    stream_repeat[stream_repeat.size() - 1] = resent;
+    foreach (candidates[k])
+      if ((candidates[k] == current_set) == resent)
+        kept.push_back(candidates[k]);
+    candidates = kept;
+    if (resent) begin
+      foreach (readback_history[i])
+        if (readback_history[i] == stream_entry) begin
+          readback_history.delete(i);
+          break;
+        end
+    end else begin
+      kept.delete();
+      foreach (stream_entry.sets[k])
+        if (stream_entry.sets[k] != current_set)
+          kept.push_back(stream_entry.sets[k]);
+      stream_entry.sets = kept;
+      stream_first_beat[stream_first_beat.size() - 1] = stream_sums.first_cycle;
+      if (set_first_cycle - stream_sums.first_cycle > snapshot_cycles_max)
+        snapshot_cycles_max = set_first_cycle - stream_sums.first_cycle;
+    end
+    settle_resend(set_first_cycle, resent);
+  endfunction
+
+  function automatic void try_decide();
+    bit any_fresh;
+    bit any_resend;
+    any_fresh = 0;
+    any_resend = 0;
+    foreach (candidates[k])
+      if (candidates[k] == current_set)
+        any_resend = 1;
+      else
+        any_fresh = 1;
+    if (!set_decided && !(any_fresh && any_resend))
+      decide(any_resend);
+  endfunction
+
   // Mark the zero set as current once the core reset is released
   always @(posedge rst_n)
     push_zero_set();
@@ -414,28 +518,41 @@
       clear_kernel();
     else begin
 
-      // Start of a set
+      // Start of a set or of a resend stream
       if (kern_valid && kern_index == 0 && !set_started) begin
+        kernel_set fresh [$];
+        fresh.delete();
+        stream_sums = null;
+        stream_entry = null;
         set_started = 1;
+        set_decided = 0;
+        set_repeat = 0;
         set_mismatch = 0;
         set_first_cycle = cycle;
-        candidates.delete();
-        if (pending_sums.size() == 0)
-          fail("kern_valid with no completed snapshot");
-        else begin
-          readback_entry entry;
-          snapshot_sums sums;
-          sums = pending_sums[0];
-          find_candidates(sums);
-          foreach (sums.candidate_scale[k])
-            candidates.push_back(next_set(sums, current_set, sums.candidate_scale[k], sums.candidate_mu[k]));
-          if (cycle - sums.first_cycle > snapshot_cycles_max)
-            snapshot_cycles_max = cycle - sums.first_cycle;
-          entry = new();
-          entry.start_cycle = cycle;
-          entry.sets = candidates;
-          readback_history.push_back(entry);
+        if (pending_sums.size() > 0) begin
+          stream_sums = pending_sums[0];
+          find_candidates(stream_sums);
+          foreach (stream_sums.candidate_scale[k])
+            fresh.push_back(next_set(stream_sums, current_set, stream_sums.candidate_scale[k],
+                                     stream_sums.candidate_mu[k]));
+          stream_entry = new();
+          stream_entry.start_cycle = cycle;
+          stream_entry.sets = fresh;
+          if (current_set != null && resend_owed())
+            stream_entry.sets.push_back(current_set);
+          readback_history.push_back(stream_entry);
         end
+        candidates = fresh;
+        if (current_set != null)
+          candidates.push_back(current_set);
+        stream_offer.push_back(cycle);
+        stream_end.push_back(-1);
+        stream_repeat.push_back(0);
+        stream_first_beat.push_back(-1);
+        if (candidates.size() == 0)
+          fail("kern_valid with no completed snapshot");
+        else
+          try_decide();
       end
 
       // Words of the set
@@ -449,25 +566,42 @@
           if (candidates[k].word(kern_index) === kern_data)
             matching.push_back(candidates[k]);
         if (matching.size() == 0 && candidates.size() > 0) begin
-          if (!set_mismatch)
-            fail($sformatf("set %0d word %0d: got %h, expected %h (SCALE %0d, MU %0d)",
-                           sets_received, kern_index, kern_data, candidates[0].word(kern_index),
-                           candidates[0].scale, candidates[0].mu));
+          if (!set_decided)
+            decide(candidates[0] == current_set);
+          if (!set_mismatch) begin
+            if (set_repeat)
+              fail($sformatf("resend stream word %0d: got %h, the current set has %h",
+                             kern_index, kern_data, candidates[0].word(kern_index)));
+            else
+              fail($sformatf("set %0d word %0d: got %h, expected %h (SCALE %0d, MU %0d)",
+                             sets_received, kern_index, kern_data, candidates[0].word(kern_index),
+                             candidates[0].scale, candidates[0].mu));
+          end
           set_mismatch = 1;
-        end else
+        end else begin
           candidates = matching;
+          try_decide();
+        end
         kern_index++;
         if (kern_index == KERNEL_WORDS) begin
-          if (cycle - set_first_cycle + 1 > stream_cycles_max)
-            stream_cycles_max = cycle - set_first_cycle + 1;
-          if (candidates.size() > 0)
-            current_set = candidates[0];
-          if (pending_sums.size() > 0)
-            void'(pending_sums.pop_front());
-          sets_received++;
-          sets_since_reset++;
+          if (!set_decided)
+            decide(0);
+          stream_end[stream_end.size() - 1] = cycle;
+          if (set_repeat)
+            resend_streams++;
+          else begin
+            if (cycle - set_first_cycle + 1 > stream_cycles_max)
+              stream_cycles_max = cycle - set_first_cycle + 1;
+            if (candidates.size() > 0)
+              current_set = candidates[0];
+            if (pending_sums.size() > 0)
+              void'(pending_sums.pop_front());
+            sets_received++;
+            sets_since_reset++;
+          end
           kern_index = 0;
           set_started = 0;
+          set_repeat = 0;
         end
       end
     end
@@ -574,6 +708,14 @@
     write_handshake_cycle = handshake;
     if (address == CTRL_ADDR && strobe[0] && data[0])
       start_write_cycle = handshake;
+
+    // A resend with no current set or during a core reset is dropped
+    if (address == KCMD_ADDR && strobe[0] && data[0]) begin
+      if (rst_n && (sets_since_reset > 0 || set_started))
+        resend_open.push_back(handshake);
+      else
+        resend_dropped++;
+    end
     s_axi_awaddr = 12'($urandom());
     s_axi_wdata = $urandom();
 
@@ -601,6 +743,12 @@
     end while (!response_now);
     s_axi_bready = 1'b0;
     response = response_seen;
+    if (response === SLVERR && address == KCMD_ADDR)
+      foreach (resend_open[i])
+        if (resend_open[i] == handshake) begin
+          resend_open.delete(i);
+          break;
+        end
 
     // Follow the registers
     if (response === OKAY) begin
@@ -727,10 +875,10 @@
     write_register(CTRL_ADDR, {30'd0, continuous, 1'b1}, 4'b0001);
   endtask
 
-  function automatic logic [31:0] expected_status(bit busy);
+  function automatic logic [31:0] expected_status(bit busy, bit resend_pending = 0);
     logic [7:0] dropped;
     dropped = (expected_dropped > 255) ? 8'd255 : 8'(expected_dropped);
-    return {8'(sets_since_reset), dropped, 8'h00, 5'd0, 1'b0, current_set != null, busy};
+    return {8'(sets_since_reset), dropped, 8'h00, 4'd0, resend_pending, 1'b0, current_set != null, busy};
   endfunction
 
   // Check STATUS when idle; ignored starts only when the caller knows them
@@ -1164,7 +1312,7 @@
     write_register(CTRL_ADDR, 32'h0000_0000, 4'b0001);
     expect_register(CTRL_ADDR, 32'h0000_0000);
 
-    $display("regs: writes to read-only and unmapped addresses");
+    $display("regs: writes to read-only and unmapped addresses, KCMD with no set");
     write_register(STATUS_ADDR, 32'hFFFF_FFFF);
     write_register(12'h010, 32'hFFFF_FFFF);
     write_register(READBACK_ADDR, 32'hFFFF_FFFF);
@@ -1539,6 +1687,8 @@
         fail("STATUS.set_valid fell without a core reset");
       if (status[31:24] == previous[31:24] + 8'd1 && !status[1])
         fail("STATUS.sets counted without set_valid");
+      if (status[3] && !resend_owed())
+        fail("STATUS.resend_pending with no resend request");
       previous = status;
       read_checked_word(5);
       axi_step();
@@ -1668,6 +1818,553 @@
     check_status_idle();
   endtask
 
+  // Resend
+
+  longint sweep_write [$];
+  longint sweep_status_cycle [$];
+  bit sweep_status_pending [$];
+  int sweep_status_checks = 0;
+  longint resend_latency_max = 0;
+  int swap_served = 0;
+  int swap_extra = 0;
+  longint kern_seen_cycle = 0;
+
+  always @(posedge clk)
+    if (kern_valid)
+      kern_seen_cycle <= cycle;
+
+  function automatic int repeats_since(longint since);
+    int count;
+    count = 0;
+    foreach (stream_offer[k])
+      if (stream_repeat[k] && stream_offer[k] > since)
+        count++;
+    return count;
+  endfunction
+
+  function automatic int streams_since(longint since);
+    int count;
+    count = 0;
+    foreach (stream_offer[k])
+      if (stream_offer[k] > since)
+        count++;
+    return count;
+  endfunction
+
+  function automatic longint first_repeat_since(longint since);
+    foreach (stream_offer[k])
+      if (stream_repeat[k] && stream_offer[k] > since)
+        return stream_offer[k];
+    return -1;
+  endfunction
+
+  task automatic resend();
+    write_register(KCMD_ADDR, 32'h1, 4'b0001);
+  endtask
+
+  task automatic expect_pending(bit value, string when);
+    logic [31:0] status;
+    read_register(STATUS_ADDR, status);
+    if (status[3] !== value)
+      fail($sformatf("STATUS.resend_pending %b %s, expected %b", status[3], when, value));
+  endtask
+
+  task automatic check_repeats(longint since, int expected, string what);
+    if (repeats_since(since) != expected)
+      fail($sformatf("%0d resend streams after %s, expected %0d", repeats_since(since), what, expected));
+  endtask
+
+  task automatic wait_offer(int limit = 400);
+    longint deadline;
+    deadline = cycle + limit;
+    while (!kern_valid && cycle < deadline)
+      @(negedge clk);
+    if (!kern_valid)
+      fail($sformatf("no kernel word offered within %0d cycles", limit));
+  endtask
+
+  // Wait until every request so far has had its time and the kernel port has been quiet for a while
+  task automatic wait_resend_quiet(int limit = 4000);
+    longint settle;
+    longint deadline;
+    settle = write_handshake_cycle + RESEND_HANDOFF + RESEND_BOUND + 8;
+    deadline = cycle + limit;
+    while ((cycle < settle || set_started || cycle < kern_seen_cycle + 16 || resend_open.size() > 0)
+           && cycle < deadline)
+      @(negedge clk);
+    if (cycle >= deadline)
+      fail($sformatf("kernel port still busy or %0d requests unserved after %0d cycles", resend_open.size(), limit));
+  endtask
+
+  // Write CTRL.start or KCMD.resend, and read STATUS once, the read starting a given number of clk cycles after
+  // the write. The read channel is idle, so the read's address handshake follows its start at once. The offset
+  // returned counts clk cycles from the write's handshake to the read's, and is negative for a read ahead of it.
+  task automatic probe_status(bit resend_write, int distance, output longint offset, output logic [31:0] status);
+    longint origin;
+    logic [1:0] response;
+    longint address_cycle;
+    origin = cycle;
+    status = 'x;
+    address_cycle = 0;
+    fork
+      begin
+        if (resend_write)
+          resend();
+        else
+          start_run(0);
+      end
+      begin
+        while (cycle < origin + distance)
+          @(negedge clk);
+        axi_read(STATUS_ADDR, status, response, address_cycle);
+        if (response !== OKAY)
+          fail($sformatf("STATUS read %0d cycles after a %s write began: response %b", distance,
+                         resend_write ? "KCMD" : "CTRL", response));
+      end
+    join
+    offset = address_cycle - write_handshake_cycle;
+  endtask
+
+  // A request reaches clk at the edge at which a start written the same way does
+  // Seward-XTE interface, Kernel resend: the request crosses by the start's handoff, and STATUS[3] is 1 from the
+  // edge at which it arrives, as STATUS.busy is from an accepted start. Both cross back by the status registers, so
+  // a STATUS read at a given offset after the write shows busy after a start to an idle block exactly when it shows
+  // resend_pending after a request that waits behind a held stream.
+  task automatic check_resend_handoff();
+    longint offset;
+    logic [31:0] status;
+    longint start_offset [$];
+    bit start_busy [$];
+    longint resend_offset [$];
+    bit resend_seen [$];
+    int compared;
+    int zeros;
+    int ones;
+    longint first_one;
+
+    // Starts of one-shot runs, each on an idle block with a good snapshot
+    kern_mode = 0;
+    for (int distance = 0; distance <= 16; distance++) begin
+      push_good();
+      probe_status(0, distance, offset, status);
+      start_offset.push_back(offset);
+      start_busy.push_back(status[0]);
+      wait_idle();
+    end
+
+    // Requests behind a resend stream that kern_ready holds, each after the held stream's word 0
+    for (int distance = 0; distance <= 16; distance++) begin
+      kern_mode = 3;
+      resend();
+      wait_offer();
+      wait_cycles(8);
+      expect_pending(0, "with the held stream's word 0 offered");
+      probe_status(1, distance, offset, status);
+      resend_offset.push_back(offset);
+      resend_seen.push_back(status[3]);
+      kern_mode = 0;
+      wait_resend_quiet();
+    end
+
+    // Compare at every offset that both kinds of write reached
+    compared = 0;
+    zeros = 0;
+    ones = 0;
+    first_one = -1;
+    foreach (start_offset[i])
+      foreach (resend_offset[j])
+        if (start_offset[i] == resend_offset[j]) begin
+          compared++;
+          if (start_busy[i])
+            ones++;
+          else
+            zeros++;
+          if (start_busy[i] && (first_one < 0 || start_offset[i] < first_one))
+            first_one = start_offset[i];
+          if (resend_seen[j] !== start_busy[i])
+            fail($sformatf("STATUS read %0d cycles after the write: resend_pending %b after a request, busy %b after a start",
+                           start_offset[i], resend_seen[j], start_busy[i]));
+        end
+    if (zeros == 0 || ones == 0)
+      fail($sformatf("the STATUS reads did not straddle the handoff: %0d compared, %0d before it and %0d after it",
+                     compared, zeros, ones));
+    $display("resend: %0d pairs of STATUS reads at equal offsets compared; busy reads 1 from %0d cycles after a start's write handshake",
+             compared, first_one);
+  endtask
+
+  // Write KCMD, then read STATUS once
+  task automatic sweep_request();
+    logic [31:0] status;
+    logic [1:0] response;
+    longint address_cycle;
+    resend();
+    sweep_write.push_back(write_handshake_cycle);
+    axi_step();
+    axi_read(STATUS_ADDR, status, response, address_cycle);
+    if (response !== OKAY)
+      fail($sformatf("STATUS read after a resend: response %b", response));
+    sweep_status_cycle.push_back(address_cycle);
+    sweep_status_pending.push_back(status[3]);
+  endtask
+
+  // Check each request of a sweep against the streams that followed it
+  // The last stream before the request, the next new set and the snapshot's second pass decide which outcomes are
+  // allowed. The second pass is placed from the first beat by the snapshot budget, so the bus must stay valid.
+  function automatic void check_sweep(string name, longint end_cycle);
+    for (int i = 0; i < sweep_write.size(); i++) begin
+      longint write;
+      longint next;
+      longint limit;
+      longint settle;
+      longint pass2;
+      longint served;
+      longint first_repeat;
+      int last;
+      int fresh;
+      int earlier;
+      int later;
+      int least;
+      int most;
+      int most_later;
+      bit in_progress;
+      bit swap_case;
+      string place;
+      write = sweep_write[i];
+      next = (i + 1 < sweep_write.size()) ? sweep_write[i + 1] : end_cycle;
+      last = -1;
+      fresh = -1;
+      foreach (stream_offer[k])
+        if (stream_offer[k] <= write)
+          last = k;
+        else if (!stream_repeat[k] && fresh < 0)
+          fresh = k;
+      in_progress = last >= 0 && stream_end[last] >= write;
+      settle = in_progress ? stream_end[last] : write;
+      limit = (fresh >= 0 && stream_offer[fresh] < next) ? stream_offer[fresh] : next;
+
+      // Resend streams before and after the next new set
+      earlier = 0;
+      later = 0;
+      first_repeat = -1;
+      foreach (stream_offer[k])
+        if (stream_repeat[k] && stream_offer[k] > write && stream_offer[k] < next) begin
+          if (stream_offer[k] < limit) begin
+            earlier++;
+            if (first_repeat < 0)
+              first_repeat = stream_offer[k];
+          end else
+            later++;
+        end
+
+      // Allowed outcomes
+      swap_case = 0;
+      served = -1;
+      most_later = 0;
+      if (fresh < 0) begin
+        least = 1;
+        most = 1;
+        place = "with no set coming";
+      end else begin
+        pass2 = stream_first_beat[fresh] + PASS2_FIRST_READ;
+        place = $sformatf("%0d after the first beat", write - stream_first_beat[fresh]);
+        if (settle + RESEND_HANDOFF < pass2) begin
+          least = 1;
+          most = 1;
+        end else if (settle < pass2) begin
+          least = 0;
+          most = 1;
+        end else if (write < stream_offer[fresh] - SWAP_WINDOW) begin
+          least = 0;
+          most = 0;
+          served = stream_offer[fresh];
+        end else begin
+          least = 0;
+          most = 0;
+          most_later = 1;
+          swap_case = 1;
+        end
+      end
+      if (earlier < least || earlier > most || later > most_later)
+        fail($sformatf("%s: request at cycle %0d (%s): %0d resend streams before the next set and %0d after it, expected %0d to %0d before and at most %0d after",
+                       name, write, place, earlier, later, least, most, most_later));
+      if (swap_case) begin
+        if (later == 0)
+          swap_served++;
+        else
+          swap_extra++;
+      end
+      if (earlier > 0) begin
+        served = first_repeat;
+        if (first_repeat > settle + RESEND_HANDOFF + RESEND_BOUND)
+          fail($sformatf("%s: request at cycle %0d (%s): word 0 of its resend stream at cycle %0d, more than %0d cycles after it reached clk",
+                         name, write, place, first_repeat, RESEND_BOUND));
+        if (first_repeat - settle > resend_latency_max)
+          resend_latency_max = first_repeat - settle;
+      end
+
+      // STATUS.resend_pending read after the request
+      if (served >= 0) begin
+        longint seen;
+        seen = sweep_status_cycle[i];
+        if (write + RESEND_HANDOFF + 6 <= seen && served > seen + 8) begin
+          sweep_status_checks++;
+          if (!sweep_status_pending[i])
+            fail($sformatf("%s: request at cycle %0d (%s): STATUS.resend_pending 0 at cycle %0d, word 0 not offered until %0d",
+                           name, write, place, seen, served));
+        end else if (served + 6 <= seen) begin
+          sweep_status_checks++;
+          if (sweep_status_pending[i])
+            fail($sformatf("%s: request at cycle %0d (%s): STATUS.resend_pending 1 at cycle %0d, word 0 offered at %0d",
+                           name, write, place, seen, served));
+        end
+      end
+    end
+  endfunction
+
+  task automatic sweep_one_shot(int span);
+    longint origin;
+    int sets;
+    sweep_write.delete();
+    sweep_status_cycle.delete();
+    sweep_status_pending.delete();
+    sets = sets_received;
+    for (int offset = 0; offset <= span; offset += 2) begin
+      push_good();
+      start_run(0);
+      origin = start_write_cycle;
+      fork
+        begin
+          while (cycle < origin + offset)
+            @(negedge clk);
+          sweep_request();
+        end
+        begin
+          while (cycle < origin + offset)
+            @(negedge clk);
+          read_checked_word($urandom_range(READBACK_WORDS - 1));
+        end
+      join
+      wait_idle();
+      wait_resend_quiet();
+      if (offset % 256 == 0)
+        $display("resend: one-shot, request %0d cycles after the start write, %0d resend streams so far", offset, resend_streams);
+    end
+    if (sets_received != sets + span / 2 + 1)
+      fail($sformatf("%0d sets in %0d one-shot runs", sets_received - sets, span / 2 + 1));
+    check_sweep("one-shot", cycle);
+  endtask
+
+  task automatic sweep_continuous(int offsets);
+    longint origin;
+    logic [31:0] status;
+    int first;
+    int sets;
+    sweep_write.delete();
+    sweep_status_cycle.delete();
+    sweep_status_pending.delete();
+    snap_refill = 1;
+    first = captures_started;
+    sets = sets_received;
+    start_run(1);
+    for (int n = 0; n < offsets; n++) begin
+      wait_captures(first + n + 1, 3000);
+      origin = capture_first_cycle;
+      fork
+        begin
+          while (cycle < origin + 3 + 2 * n)
+            @(negedge clk);
+          sweep_request();
+        end
+        begin
+          while (cycle < origin + 3 + 2 * n)
+            @(negedge clk);
+          read_checked_word($urandom_range(READBACK_WORDS - 1));
+        end
+      join
+
+      // The run goes on after a resend
+      if (n == 0 || n == offsets - 1) begin
+        expect_register(CTRL_ADDR, 32'h0000_0002);
+        read_register(STATUS_ADDR, status);
+        if (!status[0])
+          fail("STATUS.busy 0 in a continuous run after a resend");
+      end
+      if (n % 128 == 0)
+        $display("resend: continuous, request %0d cycles after a first beat, %0d resend streams so far", 8 + 2 * n, resend_streams);
+    end
+    write_register(CTRL_ADDR, 32'h0, 4'b0001);
+    wait_idle(9000);
+    snap_refill = 0;
+    beat_queue.delete();
+    last_queue.delete();
+    wait_resend_quiet();
+    if (captures_started - first < offsets || sets_received - sets != captures_started - first)
+      fail($sformatf("%0d captures and %0d sets in a continuous run with %0d requests",
+                     captures_started - first, sets_received - sets, offsets));
+    check_sweep("continuous", cycle);
+  endtask
+
+  task automatic test_resend();
+    longint mark;
+    longint handshake;
+    int first;
+    watchdog_limit = 1500000;
+    reset_both();
+    kern_mode = 0;
+
+    $display("resend: KCMD with no current set is dropped");
+    mark = cycle;
+    resend();
+    expect_register(STATUS_ADDR, 32'h0);
+    wait_cycles(200);
+    if (streams_since(mark) != 0)
+      fail("stream after a resend with no current set");
+    expect_register(STATUS_ADDR, 32'h0);
+
+    $display("resend: KCMD reads 0 and leaves CTRL as written");
+    write_register(CTRL_ADDR, 32'h0000_0002, 4'b0001);
+    write_register(KCMD_ADDR, 32'hFFFF_FFFF);
+    expect_register(KCMD_ADDR, 32'h0);
+    expect_register(CTRL_ADDR, 32'h0000_0002);
+    write_register(CTRL_ADDR, 32'h0, 4'b0001);
+
+    $display("resend: first set, then a resend with the block idle");
+    set_params(16'hB000, 2);
+    mark = cycle;
+    one_shot_good();
+    check_repeats(mark, 0, "the first set");
+    mark = cycle;
+    resend();
+    handshake = write_handshake_cycle;
+    wait_resend_quiet();
+    check_repeats(mark, 1, "a resend with the block idle");
+    if (first_repeat_since(mark) > handshake + RESEND_HANDOFF + RESEND_BOUND)
+      fail($sformatf("word 0 of the resend stream %0d cycles after the write", first_repeat_since(mark) - handshake));
+    check_status_idle(0);
+
+    $display("resend: KCMD without wstrb[0] or without bit 0 asks for nothing");
+    mark = cycle;
+    write_register(KCMD_ADDR, 32'h1, 4'b1110);
+    write_register(KCMD_ADDR, 32'hFFFF_FFFE);
+    wait_cycles(200);
+    if (streams_since(mark) != 0)
+      fail("stream after a KCMD write without a resend");
+
+    $display("resend: a request reaches clk at the edge at which a start written the same way does");
+    check_resend_handoff();
+    check_status_idle(0);
+
+    $display("resend: kern_ready held low, a second and third request merge behind the held stream");
+    kern_mode = 3;
+    mark = cycle;
+    resend();
+    wait_offer();
+    wait_cycles(8);
+    expect_pending(0, "once word 0 is offered");
+    resend();
+    resend();
+    wait_cycles(300);
+    expect_register(STATUS_ADDR, expected_status(0, 1));
+    kern_mode = 1;
+    wait_resend_quiet();
+    check_repeats(mark, 2, "three requests, two of them behind a held stream");
+    check_status_idle(0);
+
+    $display("resend: AXI reset with a request pending");
+    kern_mode = 3;
+    mark = cycle;
+    resend();
+    wait_offer();
+    resend();
+    wait_cycles(20);
+    expect_pending(1, "before the AXI reset");
+    random_phase();
+    pulse_axi_reset(4);
+    expect_register(STATUS_ADDR, expected_status(0, 1));
+    expect_register(CTRL_ADDR, 0);
+    expect_register(SCALE_ADDR, 0);
+    kern_mode = 0;
+    wait_resend_quiet();
+    check_repeats(mark, 2, "a request left in place by an AXI reset");
+    check_status_idle(0);
+    set_params(16'hB000, 2);
+
+    $display("resend: core reset abandons a resend stream and clears a pending request");
+    kern_mode = 3;
+    resend();
+    wait_offer();
+    resend();
+    wait_cycles(20);
+    expect_pending(1, "before the core reset");
+    random_phase();
+    rst_n = 1'b0;
+    wait_cycles(4);
+    write_register(KCMD_ADDR, 32'h1, 4'b0001, SLVERR);
+    expect_register(STATUS_ADDR, 32'h0000_0004);
+    random_phase();
+    rst_n = 1'b1;
+    wait_cycles(20);
+    expect_register(STATUS_ADDR, 32'h0);
+    kern_mode = 0;
+    mark = cycle;
+    wait_cycles(300);
+    if (streams_since(mark) != 0)
+      fail("stream after the core reset with no set");
+    one_shot_good();
+    wait_resend_quiet();
+    check_repeats(mark, 0, "a core reset with a request pending");
+    check_status_idle(0);
+
+    $display("resend: requests at random times, continuous run with kern_ready random and read-backs");
+    kern_mode = 2;
+    set_params(16'hD000, 1);
+    reader_enable = 1;
+    fork
+      readback_reader();
+    join_none
+    snap_refill = 1;
+    first = captures_started;
+    mark = cycle;
+    start_run(1);
+    repeat (10) begin
+      wait_cycles($urandom_range(500, 40));
+      resend();
+    end
+    wait_captures(first + 3, 9000);
+    write_register(CTRL_ADDR, 32'h0, 4'b0001);
+    wait_idle(12000);
+    snap_refill = 0;
+    beat_queue.delete();
+    last_queue.delete();
+    wait_resend_quiet(6000);
+    reader_enable = 0;
+    wait_cycles(20);
+    check_status_idle();
+    $display("resend: %0d resend streams and %0d sets with backpressure", repeats_since(mark), sets_received);
+    if (repeats_since(mark) == 0)
+      fail("no resend stream in the backpressure case");
+
+    $display("resend: E1 and E4, one-shot runs, a request in every aclk cycle from the start write to past the stream");
+    kern_mode = 0;
+    set_params(16'hC400, 2);
+    snapshot_cycles_max = 0;
+    sweep_one_shot(1090);
+    $display("resend: E1, E2 and E4, continuous run, a request in every aclk cycle of the snapshot period");
+    sweep_continuous(389);
+    check_status_idle();
+
+    $display("resend: E4, %0d requests near a swap served by its stream and %0d by one more stream", swap_served, swap_extra);
+    if (swap_served + swap_extra == 0)
+      fail("no request landed next to a swap");
+    $display("resend: E5, word 0 of a resend stream at most %0d cycles after its request could start it (bound %0d)",
+             resend_latency_max, RESEND_HANDOFF + RESEND_BOUND);
+    $display("resend: %0d STATUS.resend_pending reads checked, %0d resend streams, %0d requests dropped",
+             sweep_status_checks, resend_streams, resend_dropped);
+    $display("FIGURE snapshot_cycles %0d", snapshot_cycles_max);
+    if (snapshot_cycles_max > 1000)
+      fail($sformatf("a snapshot took %0d cycles, more than 1000", snapshot_cycles_max));
+  endtask
+
   // Run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1686,6 +2383,7 @@
       "reset_min": test_reset_min();
       "handoff": test_handoff();
       "cases": test_cases();
+      "resend": test_resend();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%s: %0d sets checked in %0d cycles", test_name, sets_received, cycle);
