Seward-XTE interface
====================

Seward-XTE takes snapshots from the equalizer on a 320-bit valid/ready bus, turns each one into a kernel set of 704 coefficients, and streams the set to the subtraction filters on a 64-bit valid/ready port. You control it and read the current set over AXI4-Lite. This document gives what you see at every port and register of xte_top and at the ports of the hardened tile xte_tile, at TAPS = 11 unless a formula is given.

Top-level ports
---------------

============== ===== ===== ========= ==================================================================
Port           Dir   Width Clock     Use
============== ===== ===== ========= ==================================================================
clk            in    1               core clock, 888.9 ps
rst_n          in    1     async     core reset, active low
aclk           in    1               AXI4-Lite clock, clk divided by two outside the block
aresetn        in    1     async     AXI4-Lite reset, active low
snap_valid     in    1     clk       snapshot beat valid
snap_last      in    1     clk       last beat of a snapshot
snap_data      in    320   clk       snapshot beat
snap_ready     out   1     clk       capture running, beat accepted when valid
kern_valid     out   1     clk       kernel word valid
kern_last      out   1     clk       last word of a set
kern_data      out   64    clk       kernel word
kern_ready     in    1     clk       kernel word taken
s_axi_awaddr   in    12    aclk      write address
s_axi_awvalid  in    1     aclk
s_axi_awready  out   1     aclk
s_axi_wdata    in    32    aclk      write data
s_axi_wstrb    in    4     aclk      byte enables
s_axi_wvalid   in    1     aclk
s_axi_wready   out   1     aclk
s_axi_bresp    out   2     aclk      OKAY (0b00) or SLVERR (0b10)
s_axi_bvalid   out   1     aclk
s_axi_bready   in    1     aclk
s_axi_araddr   in    12    aclk      read address
s_axi_arvalid  in    1     aclk
s_axi_arready  out   1     aclk
s_axi_rdata    out   32    aclk      read data
s_axi_rresp    out   2     aclk      OKAY (0b00) or SLVERR (0b10)
s_axi_rvalid   out   1     aclk
s_axi_rready   in    1     aclk
scan_mode      in    1     static    test mode, bypasses the reset synchronizers
scan_en        in    1     clk       scan shift enable, also the clock gates' test enable
scan_in        in    36    clk       chain inputs, chain 35 on aclk
scan_out       out   36    clk       chain outputs
============== ===== ===== ========= ==================================================================

In functional mode every port that switches is registered next to its pin, with these exceptions. kern_ready, s_axi_bready and s_axi_rready also drive the enable of their channel's output register. snap_valid and snap_last also drive the logic in front of snap_ready's register, and snap_valid the clock gate of the snapshot input register. s_axi_awvalid, s_axi_wvalid and s_axi_arvalid also enter the register file's handshake logic, which acts on a transfer only if they are 1 at its handshake edge. In the RTL scan_out is tied to 0 and scan_in is not read, because the chains are stitched in the layout. Chains 4t to 4t+3 run through u_tile_t, and chains 32 to 35 through the top.

Snapshot bus
------------

Lane l occupies ``snap_data[40l+39:40l]``. Symbol s of the lane (s = 0 is the earliest) occupies the 10 bits from 40l+10s:

=================================== =========================================
Bits                                Field
=================================== =========================================
``[40l+10s+1 : 40l+10s]``           decision code
``[40l+10s+9 : 40l+10s+2]``         residual, 8-bit two's complement
=================================== =========================================

Decision codes 0, 1, 2 and 3 stand for the levels -3, -1, +1 and +3.

A beat is transferred at a clk edge where snap_valid and snap_ready are both 1. The source may raise and drop snap_valid at any edge, and snap_ready never depends on snap_valid in the same cycle.

A snapshot is 256 accepted beats. The beat index b counts the accepted beats of a capture from 0, symbol k = 4b + s of a lane is symbol s of beat b, and beat 255 carries snap_last. The first beat accepted in a capture is always taken as beat 0, so the equalizer should present beat 0 of a snapshot as the first beat after snap_ready rises. A capture that starts in the middle of a snapshot sees an early snap_last and is dropped.

Framing faults
~~~~~~~~~~~~~~

A snapshot with a framing fault is dropped. It is counted in STATUS.dropped, produces no set, leaves the current set as it is, and releases its pending SCALE and MU copy.

================================ ================================================== ==================================================
Case                             Continuous mode                                    One-shot mode
================================ ================================================== ==================================================
snap_last on beat b < 255        the next accepted beat is beat 0 of a new capture  the run ends after that beat and snap_ready falls
no snap_last on beat 255         accepted beats are discarded up to and including   the run ends at beat 255 and snap_ready falls
                                 the next one with snap_last, then beat 0 follows
================================ ================================================== ==================================================

A drop counts once, however many beats are discarded after it. A one-shot run that ends in a drop clears STATUS.busy, and you must start again.

Flow control
~~~~~~~~~~~~

snap_ready rises when a capture starts. The first capture of a run starts after an accepted CTRL.start. In continuous mode each later capture starts when the second pass of the previous snapshot has read its last word and the pending SCALE and MU copy is free. During a capture it stays 1 through all 256 beats, with or without gaps in snap_valid. It is 0 in the cycle after the transfer of a beat that ends the capture:

* a good beat 255 (with snap_last), in either mode
* beat 255 without snap_last, in one-shot mode
* a beat with an early snap_last, in one-shot mode
* a beat with snap_last while discarding, once CTRL.continuous has been cleared

After a good beat 255 in continuous mode snap_ready rises again when the next capture starts. No beat is accepted after an early snap_last only to be discarded. In continuous mode snap_ready stays 1 across an early snap_last and across a discard up to the next snap_last, because the next capture may start at once.

CTRL.continuous is sampled at the edge of each transfer, so a change takes effect at a transfer edge. The value at that edge decides how the beat transferred there is handled.

Kernel stream
-------------

A set is KERNEL_WORDS = 16 x TAPS = 176 words, streamed as words 0 to 175 in order, with kern_last on word 175. Field f of word w, ``kern_data[16f+15:16f]``, holds coefficient 4w+f as a 16-bit two's complement value.

A word is transferred at a clk edge where kern_valid and kern_ready are both 1. Once kern_valid is 1, it stays 1 and kern_data and kern_last stay unchanged until the word is transferred, unless a core reset intervenes. The block may leave gaps between words (kern_valid at 0), for example for one cycle when an AXI read-back takes the kernel SRAM's read port. Word 0 of a set is offered only after that set's swap, and the next set's swap waits until this set's kern_last has been transferred, so a slow kern_ready stalls the block and nothing is lost.

Stall flag
~~~~~~~~~~

From release 1.3.1 STATUS[4] (stream_stalled) tells you whether the subtraction filters have held back the kernel stream since the last accepted start. A stall is a clk edge at which kern_valid is 1 and kern_ready is 0. The flag is set from the kernel port's own registers, which sample kern_valid and kern_ready at every clk edge, and not from the kern_ready pin, because kern_ready may drive only the enable of the port's output register. It is therefore set at the clk edge after the stall. A start that the block accepts clears it at the clk edge at which the start arrives on the clk side (the edge at which STATUS.busy is set), and a core reset clears it.

========================================================= ==========================================================
Event                                                     STATUS[4]
========================================================= ==========================================================
stall at clk edge E                                       1 from edge E + 1
start accepted at edge T, no stall at edge T - 1          0 from edge T, whatever stalls came earlier
start accepted at edge T, stall at edge T - 1             1 after edge T. The set wins over the clear at that edge,
                                                          so the stall shows after the start
start written while busy (ignored)                        unchanged
core reset (rst_n) alone                                  0 from the edge at which the reset takes effect, and 0
                                                          while the core stays in reset
AXI reset (aresetn) alone                                 unchanged, and read as before once aresetn is released
both resets                                               0
========================================================= ==========================================================

The flag reads with the lag of every STATUS field (Registers, Latencies), so a stall at clk edge E is seen by a read whose address handshake is at edge E + 4 or later.

The flag is read only at the STATUS address. At every other address bit 4 keeps its own meaning, so bit 4 of SCALE is a bit of the scale factor, bit 4 of a read-back word is a coefficient bit, and bit 4 reads 0 at CTRL, MU, KCMD and every unmapped address.

Computation
-----------

The following is exact and is shared by the reference model, the testbench and the RTL. For lane l = 0..7 and neighbor j = 0..3, the neighbor lane is n = l + (-2, -1, +1, +2)[j], and a neighbor lane outside 0..7 has all residuals 0. a_l[k] is the level of lane l's decision at symbol k, and r_n[k] the residual of lane n.

For pass p = 0, 1 and tap t = 0..TAPS-1, with d = p x TAPS + t::

    C[p][l][j][t] = sum over k = d .. 1023 of a_l[k - d] * r_n[k]         exact, 24-bit signed
    q = saturate16( floor( (C * SCALE + 2^15) / 2^16 ) )                  SCALE unsigned, 16 bits
    R = 2^(MU - 1) if MU > 0, else 0
    new = h + floor( ((q - h) + R) / 2^MU )                                18-bit intermediate

saturate16 limits its argument to -32768..32767. h is the same coefficient of the current set, or 0 when no set has been completed since the last core reset. new always lies between h and q, so it needs no saturation, and MU = 0 gives q. SCALE and MU are the active copies described under Runs.

The coefficient index is ``i = ((p*8 + l)*4 + j)*TAPS + t``. Coefficient i lies in kernel word i / 4 at bits ``[16(i%4)+15 : 16(i%4)]``. A set holds 16 x TAPS words of four coefficients (704 coefficients at TAPS = 11).

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Address bits [1:0] are ignored, and wstrb is honoured per byte.

========== ============ ======== ========== ===============================================================
Address    Name         Access   Reset      Fields
========== ============ ======== ========== ===============================================================
0x000      CTRL         RW       0x0        [0] start, [1] continuous
0x004      STATUS       RO       0x0        [0] busy, [1] set_valid, [2] core_reset, [3] resend_pending (from
                                            release 1.1), [4] stream_stalled (from release 1.3.1), [15:8]
                                            ignored starts, [23:16] dropped snapshots, [31:24] sets completed
0x008      SCALE        RW       0x0000     [15:0] unsigned scale factor
0x00C      MU           RW       0x0        [2:0] mu
0x010      KCMD         WO       0x0        [0] resend (from release 1.1), reads 0
0x800      read-back    RO                  word at 0x800 + 4x: [15:0] coefficient 2x, [31:16] coefficient
to 0xFFF                                    2x + 1 of the current set
========== ============ ======== ========== ===============================================================

Bits not listed read 0 and ignore writes. Other addresses read 0 with OKAY, and writes to them and to RO registers are ignored with OKAY. STATUS reads 0x0 after both resets, and core_reset reads 1 for as long as the core is in reset.

================== =====================================================================================
Field              Behaviour
================== =====================================================================================
CTRL.start         writing 1 (with wstrb[0] set) starts a run when the block is idle, reads 0
CTRL.continuous    1 lets a run go on from snapshot to snapshot and 0 ends it after the running snapshot, at
                   the edges given under Runs
KCMD.resend        writing 1 (with wstrb[0] set) asks for one more stream of the current set, reads 0
                   (from release 1.1)
STATUS.busy        1 from an accepted start until the run starts no further capture and every set of it has
                   swapped. It clears at the clk edge after the last of these, so a STATUS read can show the
                   last swap counted while busy is still 1
STATUS.set_valid   1 when a set is current (after the first swap since core reset)
STATUS.core_reset  1 while the core is in reset
STATUS[3]          resend_pending, 1 from the clk edge at which a resend request arrives until word 0 of the
                   stream that serves it is offered (from release 1.1)
STATUS[4]          stream_stalled, 1 once the subtraction filters have held back a kernel word since the last
                   accepted start or core reset (from release 1.3.1, Kernel stream, Stall flag)
STATUS[15:8]       starts written while busy, saturating at 255
STATUS[23:16]      dropped snapshots, saturating at 255
STATUS[31:24]      swaps, wrapping at 256
================== =====================================================================================

The three counters live on the clk side and clear on a core reset.

In release 1.0 and 1.0.1 the address 0x010 is unmapped, so a write to it is ignored, STATUS[3] reads 0, and both answer OKAY.

Up to release 1.3 STATUS[4] reads 0.

AXI4-Lite channels
~~~~~~~~~~~~~~~~~~

Write channel: the slave waits for both s_axi_awvalid and s_axi_wvalid, raises s_axi_awready and s_axi_wready together for one aclk cycle, then holds s_axi_bvalid until s_axi_bready. Read channel: the slave raises s_axi_arready for one cycle when idle, then holds s_axi_rvalid with s_axi_rdata until s_axi_rready. The two channels are independent, and their order is free.

Latencies
~~~~~~~~~

Every aclk edge coincides with a clk edge, and the figures below count clk edges from the aclk edge named. A channel is idle from the aclk edge after its previous response handshake.

================================================ ===================================================================
From                                             To
================================================ ===================================================================
first aclk edge E at which the idle channel sees awready and wready (arready) are 1 from edge E + 2 for one aclk
both awvalid and wvalid (arvalid) at 1           cycle, so the address handshake falls at edge E + 4
write handshake at edge H                        bvalid is 1 from edge H
read handshake at edge A, answered by the        rvalid is 1 from edge A
register file (not a read-back)
write handshake at edge H                        CTRL.continuous, SCALE and MU are on the clk side from edge H + 1.
                                                 A CTRL.start or KCMD.resend arrives at edge H + 2, the next aclk
                                                 edge, at which an accepted start sets STATUS.busy and a request
                                                 sets STATUS.resend_pending
STATUS read handshake at edge A                  every STATUS field reads as it stood after clk edge A - 3
================================================ ===================================================================

Read-back
~~~~~~~~~

Word x of the window (address 0x800 + 4x) is half x % 2 of kernel word x / 2, that is bits ``[32(x%2)+31 : 32(x%2)]``. The set covers x = 0 to 32 x TAPS - 1, which is 352 words at 0x800 to 0xD7C at TAPS = 11. Only the set's words go to the core, and the register file answers x >= 352 (0xD80 to 0xFFF) with 0 and OKAY, also during a core reset. A read-back before any set exists since core reset returns 0 with OKAY.

A read-back waits for the current kernel SRAM's read port, where the updater goes first and the stream pauses one cycle for it. With the port free, rvalid rises 8 clk edges after the address handshake. The longest wait is one whole drain, in which the updater reads one word per cycle for 8 x TAPS cycles, so rvalid comes at most 8 + 8 x TAPS = 96 clk edges (48 aclk cycles) after the handshake.

While the core is in reset (STATUS.core_reset = 1) every read of the set's words (x < 32 x TAPS) gets SLVERR with rdata 0, and a read-back that is outstanding when the core reset is seen also gets SLVERR with rdata 0.

Runs
----

An accepted start begins a run with one capture. A run goes on to a next capture only if CTRL.continuous is 1 from the clk edge at which pass 2 reads its last word until that capture starts, whatever the start write held. That capture starts once the pending copy is free. With CTRL.continuous at 0 a run therefore produces one set, and writing 0 during a run lets the running snapshot finish and starts no new capture. A start while busy is ignored and counted.

SCALE and MU are sampled into a pending copy when a capture starts. The pending copy becomes active when that snapshot's first drain begins, and the scalers and the updater use only the active copy, so every set is built with one SCALE and one MU. A new capture waits until the pending copy has become active or has been released by a drop.

Kernel resend
~~~~~~~~~~~~~

From release 1.1, writing 1 to KCMD.resend (with wstrb[0] set) asks for one more stream of the current set, for example after the subtraction filters have lost their kernel. CTRL is not touched by the write, so a continuous run goes on. The request crosses to the clk side by the same register handoff that carries CTRL.start, and every rule below counts from the clk edge at which it arrives there. STATUS.resend_pending is 1 from that edge until word 0 of the stream that serves the request is offered.

=============================================== ====================================================================
Situation when the request arrives              Outcome
=============================================== ====================================================================
no current set (STATUS.set_valid = 0)           dropped, answered OKAY, nothing is counted
no stream in progress, and no snapshot between  the current set is streamed again. Word 0 is offered at the fifth
the first feeder read of its second pass and    clk edge after the request arrives, or at the sixth if a waiting
its swap                                        read-back takes the read port first. No drain runs at such a time
a stream in progress                            the request waits, and the current set is streamed again once the
                                                running stream has transferred kern_last. Word 0 is offered at
                                                the sixth clk edge after that transfer, or at the seventh behind a
                                                read-back
a snapshot between the first feeder read of its the request waits, and the stream of that snapshot's new set after
second pass and its swap                        its swap serves it, also during that snapshot's drains
a request already pending                       the two merge into one stream
=============================================== ====================================================================

A resend stream is exactly the current set, 176 words with kern_last on word 175, as after a swap, and it leaves the set unchanged, so the next update still takes it as h. Because a resend stream starts only before the second pass of a snapshot, it has transferred its last word by clk edge 786 after the snapshot's first beat with kern_ready at 1, including the pauses for the snapshot's first drain. Each read-back during the stream can delay that by one cycle, and the snapshot still ends within 1,000 cycles.

A core reset abandons a resend stream as it abandons any stream, and clears a pending request. An AXI reset alone leaves a request that has reached the clk side in place.

Resets
------

Each reset is synchronized on both edges by two plain flip-flops in its own domain. A reset takes effect at the second or third edge after the pin falls. From that edge until it is released no handshake on its ports completes, and every handshake output of its domain (snap_ready and kern_valid for rst_n, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid for aresetn) is 0 by the third edge after the pin falls. Beats or words transferred at the one or two edges before that belong to the interrupted transfer.

In scan mode (scan_mode = 1) a bypass passes each reset pin straight through to the logic. The bypass is two kept arms joined by an OR, so that in functional mode each reset pin reaches only its synchronizer.

The minimum lengths are 8 clk cycles of rst_n low and 4 aclk cycles of aresetn low, with both clocks running. They are derived in Seward-XTE specification, Resets.

==================== ==================================================================================
Transfer             Outcome of a core reset (rst_n)
==================== ==================================================================================
snapshot capture     The capture stops and snap_ready falls. The snapshot is abandoned without a set.
passes and drain     They stop, and nothing more is written to the kernel SRAMs.
kernel stream        kern_valid falls and the set is abandoned without kern_last. The next set starts at
                     word 0.
kernel set           set_valid clears, so the next update takes h = 0 and read-back returns 0 until the
                     next swap.
run                  busy and the counters clear, and a continuous run ends.
AXI4-Lite            The slave keeps answering. Reads of the set's words and start and resend writes get
                     SLVERR, and every other access is answered normally.
start detector       It resets to the taken state, so a start pulse that straddles the release is not
                     taken.
==================== ==================================================================================

==================== ==================================================================================
Transfer             Outcome of an AXI reset (aresetn)
==================== ==================================================================================
write or read        A write whose address and data handshake is done acts, a start or resend included, and
                     only its response is lost, as is a read's. A request without a handshake has no
                     effect. The slave returns to idle.
registers            CTRL, SCALE and MU return to 0. The running snapshot finishes with the SCALE and MU
                     it sampled, and a continuous run ends after it.
read-back            The clk side's request and response are cleared, so no stale answer reaches a later
                     read.
capture and stream   They continue unchanged.
==================== ==================================================================================

When both resets are asserted, each takes the actions above, and the block ends idle with no set and default registers. The two may be released in either order. An access in the first aclk cycle after aresetn is released is answered normally, and if the core is still in reset it is answered as during a core reset.

Where requests meet
-------------------

========================================================= ==========================================================
Case                                                      Outcome
========================================================= ==========================================================
read-back and the updater on one kernel SRAM              the updater goes first, the read-back waits
read-back and the stream on one kernel SRAM               the read-back goes first, the stream pauses one cycle
swap during a read-back                                   the read returns half of one whole 64-bit word, of either
                                                          the old or the new set (the choice is free), and two reads
                                                          of the two halves can come from different sets
start while busy                                          ignored with OKAY, counted in STATUS[15:8], its
                                                          CTRL.continuous bit is written
start during a core reset                                 SLVERR, nothing changes, not counted
start written as the core reset is asserted               OKAY and lost, or SLVERR (the order is free)
start written as the core reset is released               SLVERR and not taken, or OKAY and taken (the order is
                                                          free)
SCALE or MU written mid-snapshot                          the running set keeps its active copy, and the value is
                                                          taken by the next capture that starts after the write
SCALE or MU written on the edge at which a capture starts the capture samples the old or the new value (order free)
read and write channels busy together                     each is handled on its own, in free order
write and read of one register together                   the read returns the old or the new value (order free)
write of CTRL.start and read of STATUS together           busy reads 1 only if the read's address handshake is 6
                                                          clk edges or more after the write's
dropped snapshot                                          its pending copy is released, no set, counted as dropped
read-back outstanding when the core reset is seen         SLVERR with rdata 0
read-back outstanding at an AXI reset                     abandoned, the clk side is cleared
resend request within the handoff latency of a swap       served by that swap's stream or by one more stream of the
(from release 1.1)                                        new set (the choice is free)
resend request during a stream or a second pass           waits for the next stream, which serves it (from release
                                                          1.1)
========================================================= ==========================================================

Throughput figures
------------------

The testbench prints two figures in the workload run, with the bus always valid and kern_ready always 1. Clk edges are counted as integers.

===================================== =============================================================================
Figure                                Definition
===================================== =============================================================================
``FIGURE snapshot_cycles N``          the largest, over the run, of the edge at which kern_valid is first 1 with
                                      word 0 of a set, minus the edge at which its snapshot's first beat was
                                      accepted. The limit is 1,000
``FIGURE stream_cycles N``            the edge at which that set's kern_last is transferred, minus the edge of its
                                      first kern_valid, plus 1, so a stream without pauses gives 176
===================================== =============================================================================

Tile ports
----------

xte_tile is hardened once and placed eight times, as u_tile_0 to u_tile_7, where u_tile_l serves lane l.

============= ===== ============== ==================================================================
Port          Dir   Width          Use
============= ===== ============== ==================================================================
clk           in    1              core clock
rst_n         in    1              synchronous active-low reset, already synchronized and registered
feed_valid    in    1              beat valid
feed_first    in    1              first mark: the accumulators load the beat's sum instead of adding
feed_hold     in    1              hold mark: the hold bank copies the accumulators on this beat's
                                   update edge
feed_dec      in    8              own decisions, symbol s in [2s+1:2s]
feed_live     in    4              live bit of each own decision
feed_res      in    128            neighbor j, symbol s in [32j+8s+7 : 32j+8s]
drain_req     in    1              read one hold-bank word
drain_index   in    TILE_INDEX_W   word index 0 to TAPS-1 (0 to 10, 4 bits)
cfg_scale     in    16             active SCALE, stable while the tile is drained
drain_valid   out   1              drain_req delayed by DRAIN_LATENCY = 4 edges
drain_coef    out   64             four scaled coefficients, field f in [16f+15:16f]
scan_en       in    1              scan shift enable and the clock gates' test enable
scan_in       in    4              chain inputs
scan_out      out   4              chain outputs, tied to 0 in the RTL
============= ===== ============== ==================================================================

The tile has TILE_WORDS = TAPS = 11 hold words. Tile word w holds the tile-local coefficients 4w to 4w+3, where the tile-local index is j x TAPS + t. For pass p it becomes kernel word (p x 8 + l) x TAPS + w.

A feed beat is captured by the tile's input register at R+3. The accumulators update at R+6, with the beat's sum loaded when feed_first is set and added otherwise. A hold mark loads the hold bank at R+6 with the accumulator values from before that edge's update. Invalid beats change nothing and do not shift the decision window.

drain_req and drain_index are sampled by the tile's input register at edge T, and drain_valid and drain_coef come from its output register at edge T + DRAIN_LATENCY. Each field is the hold word's coefficient times cfg_scale, plus 2^15, shifted right by 16 and saturated to 16 bits, as q under Computation.
