Seward-XTE design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below comes with a case that fails in the plan as it stood, worked at the planned TAPS = 12, and the plan was fixed as the table shows. A second review of the fixed plan found S1 and S2. The fix of S2 revises that of R4.

==== ================================================ ======== ============================================== ==========================================
Case Failing case                                     Severity Fix                                            Covered by
==== ================================================ ======== ============================================== ==========================================
R1   Pass 2, beat 0, tap 13 takes the stale decision  High     Each pass starts with LEAD_IN beats whose      test=workload, test=cases (back_to_back)
     a[1023] of pass 1 with its live bit set, and              decisions are not live and whose residuals
     every later snapshot does the same on taps 1 to           are zero. The first mark rides on the first
     11 (up to 4,224 on tap 23).                               of them.
R2   In continuous mode a SCALE write lands between   High     A pending copy sampled at capture start        test=regs, test=cases (scale_mu_change)
     the captures of snapshots N and N+1, so words             becomes active when the snapshot's first
     96 to 191 of set N use the new SCALE.                     drain begins. A new capture waits until the
                                                               pending copy is free.
R3   An AXI reset during a read-back that waits       High     The AXI reset also clears the clk side's       test=axi_reset, test=core_reset,
     behind the updater leaves the request alive on            request and response, the slave ignores a      test=reset_min
     the clk side, so the next read hangs or gets              response with no read outstanding, and a read
     the old word. A core reset in the mirror case             outstanding when the core reset is seen gets
     leaves the slave waiting.                                 SLVERR.
R4   rst_n falls mid-snapshot and snap_ready clears   Medium   Revised by S2. Both edges are synchronized,    test=core_reset, test=axi_reset, the
     only at the third edge, so up to three beats              and the synchronized reset gates every         handshake assertions in every run
     are accepted and lost. bvalid and rvalid stay             handshake output. No handshake completes
     up for 5.3 ns into an AXI reset.                          from the edge at which it is asserted, and
                                                               every handshake output is 0 within three
                                                               edges of the pin falling.
R5   The SoC's divider adds 34 ps at FF to aclk,      Medium   aclk is 0 to 40 ps late against clk at the     sign-off timing at SS and FF, flat timing
     against about 16 ps of hold slack on the                  pins, modelled as source latency in every      of the top with the tiles
     handoff paths with ideal clocks.                          mode. The clock pins sit side by side.
R6   A start written during a core reset gets OKAY,   Medium   Such a write gets SLVERR, and the clk side's   test=core_reset, test=reset_min
     and runs or not depending on where its pulse              start detector resets to the taken state.
     meets the release.
R7   Sign-off counts about 3.2 mW per clocked SRAM,   Medium   Each clocked SRAM is budgeted at 3.2 mW, and   sign-off power, sign-off ir (top)
     not the 1.5 mW assumed, and the capture region            the 3% drop is shared as 0.5% in the tile
     carries 16 to 18 mW in continuous mode.                   and 2.5% at the top.
R8   Hold buffers on 518 SRAM inputs and port         Medium   The unit table lists the buffering. The        sign-off size, cell counts in runs/ after
     buffers take the top to 13,700 to 15,200                  synthesized estimate stays 13,000 with the     synthesis and placement
     placed cells, over its 13,000.                            limit at twice that.
R9   Read with the stream, first beat to last         Medium   None to the design. A snapshot is complete at  test=workload (snapshot_cycles,
     kernel word is about 1,080 cycles.                        the swap, because streaming a set before it    stream_cycles), sign-off goals
                                                               is whole would give the filters a mixed
                                                               kernel. The stream is reported apart.
R10  c = 32767, h = -32768 and MU = 2 give            Low      The update uses an 18-bit intermediate, and    test=extremes, the model's own tests
     c - h + 2 = 65537, which wraps in 17 bits.                MU = 0 gives c.
R11  A mark copy with exactly 24 functional loads     Low      Every copy is sized for 23 functional loads,   scripts/check_fanout.tcl,
     gets a 25th from scan, and each partial sum's             and the sign bits are copied too.              sign-off electrical
     sign bit feeds 13 adder bits.
R12  A core reset cuts a set without kern_last, and   Low      The subtraction filters take the same rst_n.   test=core_reset
     the filters misplace the next set.
S1   An early or missing snap_last drops the          High     A drop releases the pending copy, so the next  test=framing, in one-shot and continuous
     snapshot, but its pending SCALE and MU copy               capture can sample SCALE and MU again.         mode
     stays occupied. The next capture waits for the
     copy to become free, which never happens, so
     capture hangs.
S2   A reset asserted asynchronously into a running   High     Both edges of each reset are synchronized by   test=reset_min, test=core_reset,
     domain can corrupt its state, and the                     two plain flip-flops, and the handshake        test=axi_reset, the bench's handshake
     handshake gates can change in the middle of a             outputs are gated by the clocked result. The   assertions
     cycle.                                                    logic and the gates change on the same edge.
                                                               This revises the fix of R4, which cleared the
                                                               synchronizer asynchronously.
==== ================================================ ======== ============================================== ==========================================

Kernel resend change (release 1.1)
----------------------------------

The plan of the kernel resend change was reviewed against the requirements, the released interface and specification, and the kernel and register RTL. The fixes are in the release 1.1 design, and each case is a directed case of the testbench's resend run.

==== ================================================ ======== ============================================== ==========================================
Case Failing case                                     Severity Fix                                            Covered by
==== ================================================ ======== ============================================== ==========================================
E1   A resend that reaches clk just before the pass-2 High     A resend stream starts only before the first   test=resend, a resend at every aclk
     drain waits behind the updater, and the swap              feeder read of a snapshot's second pass. Later offset of a one-shot and a continuous
     waits for its kern_last, so the new set's word            requests are served by the new set's stream.   run, with FIGURE snapshot_cycles
     0 comes at about 1,055 cycles.
E2   A resend bit in CTRL rewrites CTRL.continuous,   High     The request has its own write-only register,   test=resend, a resend during a
     so a continuous run stops.                                KCMD at 0x010, bit 0.                          continuous run that goes on
E3   With the new RTL in rtl/ and the base rebuilt by Medium   rtl/, tb/ and flow/ stay at release 1.0.1, and sign-off of xte_top-resend, frozen check
     a reversed patch, the flow lays out the new RTL           the change is a patch in eco/ applied to a     against the rebuilt 1.0.1 database
     afresh, not the base plus the ECO.                        copy, with its own sign-off configuration.
E4   A swap inside the request's aclk-to-clk handoff  Low      A request counts from the clk edge at which it test=resend, a resend written at each
     starts a stream before clk sees the request,              arrives. Within the handoff latency of a swap  aclk edge around a swap, either outcome
     which then queues one more stream.                        either outcome is allowed, as the interface    accepted; STATUS reads at 0 to 16 clk
                                                               says.                                          cycles after a KCMD and a start write
                                                                                                              show the request arriving at the
                                                                                                              start's edge
E5   A resend at the start of a pass-1 drain waits    Low      The bound is one drain plus one read-back,     test=resend, a resend at every aclk
     about 91 cycles for the updater, more than "a             about 92 clk cycles. Under the fix of E1 no    offset with a read-back waiting: word 0
     few cycles".                                              resend stream starts while a drain can run,    of each resend stream within 92 + 4
                                                               so a request at the start of a drain is        cycles (at most 7 seen), and a request
                                                               served by the new set, and word 0 of a resend  at a drain's start served by the new set
                                                               stream waits only for a read-back.
==== ================================================ ======== ============================================== ==========================================

Spare cells and the metal-only ECO (releases 1.3 and 1.3.1)
------------------------------------------------------------

Findings S1 to S5 are on the plan of the spare cells and of the STATUS[4] change, set against the requirements, the released interface and specification, and the routed top of release 1.2. The cases keep their own numbers in this section. The fixes are in release 1.3 and in the ECO of release 1.3.1. The checks and runs that cover them ran in run 21, one build of commit 643512e, in which xte_tile, xte_top and xte_top-stall gave SIGNOFF PASS in the recorded runs and xte_tile and xte_top in the release runs; the release run of xte_top-stall had passed 26 checks (every one but mutants, drc, levels and goals) and failed none when the session's landing stopped it (``runs/release_1_3.rst``).

==== ================================================ ======== ============================================== ==========================================
Case Failing case                                     Severity Fix                                            Covered by
==== ================================================ ======== ============================================== ==========================================
S1   Spare flops with SI and SE tied stay off the     High     Spare flops are stitched into the chains like  the floorplan and scan check (spare flops
     chains, so the scan check and the scan shift              every other flop, with SE on scan_en and SI    on chains, spares check) and make
     simulation fail on 32 loose flops a tile and 48           in the chain order, D tied. The ECO reconnects tile-scan-shift, top-scan-shift and
     at the top, and an ECO would have to cut a chain          only D and the functional loads.               stall-scan-shift, at both levels of
     in metal.                                                                                                release 1.3 and on the changed top
S2   Setting the bit from the kern_ready pin breaks   High     The bit is set from the port's sampling        sign-off setup at SS and the ECO stage's
     the port rule and lands on the top's worst                registers (valid_seen and not ready_seen),     maximum-RC timing on the changed top;
     path, which a metal-only change cannot repair.            one edge after the stall. A stall at the       test=backpressure,stall_set,
                                                               edge before a start shows after it.            test=framing,stall_shared_edge and
                                                                                                              test=extremes,stall_before_start
S3   Clusters 80 um apart leave an SDFHx1's QN too    High     58 clusters at the top, nearest neighbours at  the spares check of the floorplan and
     weak to reach a spare buffer within the 160 ps            most 37 um apart and every own cell within     scan check on the release 1.3 top;
     slew limit at SS.                                         45 um of one; a base net is tapped on a        sign-off's electrical check on the
                                                               repeater whose driver has load to spare.       changed top
S4   The clk-to-aclk crossing of the new bit needs    Medium   The aclk sampling flop sits near the read      the ECO stage's hold read at FF with
     about 80 ps of early delay at FF, and no hold             data's bit 4, the flag's QN drives a spare     minimum RC on the global routes;
     buffer can be added.                                      BUFx4 into the long wire, and the hold is read sign-off hold at FF and make
                                                               on the global routes before detailed routing.  stall-clock-gap on the changed top
S5   An OR term alone puts the bit on every read,     Low      The term is ANDed with the STATUS read select  equivalence of the changed netlist with
     because bit 4 carries SCALE[4] and read-back              in an AO22 whose second pair is on tie-high.   the patched synthesis; test=regs,
     bits at other addresses.                                                                                 stall_address_map
==== ================================================ ======== ============================================== ==========================================
