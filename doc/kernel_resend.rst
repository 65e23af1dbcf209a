Seward-XTE kernel resend
========================

Release 1.1 lets firmware stream the current kernel set again, for subtraction filters that have lost their kernel. Release 1.1 made the change as a functional ECO on the routed top of release 1.0.1, with the RTL and testbench changes kept as patches (commit 54c0bb8 still builds it). From release 1.2 the change is part of rtl/ and tb/, with the same content, and its eight registers are on the top's scan chains like every other register of the top.

RTL change
----------

The change touches xte_regs, xte_kernel and the wiring in xte_top. The tile, the ports of xte_top, the clocks, the clock gates, the SRAMs and the constraints are unchanged, and every existing register keeps its name and its place in the hierarchy.

A write to KCMD (0x010) with wdata[0] and wstrb[0] set becomes a pulse of one aclk cycle. The pulse reaches clk through a crossing register and an edge detector built like those of CTRL.start, and the detector also resets to the taken state. During a core reset the write is answered with SLVERR and no pulse is sent. On clk the request sets a pending flag in the kernel unit when a set is current and is dropped otherwise. The flag clears when the kernel port register loads word 0 of the stream that serves it, and STATUS[3] reads the flag through a crossing register on aclk.

A pending request starts a stream of the current set when no stream is in progress and no snapshot lies between the first beat of its second pass and its swap. The stream is run by the same sequencer as the stream after a swap, so it reads behind the updater and a waiting read-back and ends with kern_last on word 175. Any other request is served by the next stream. That is the current set's once the stream in progress has ended, or the new set's after the swap. A request that reaches clk after a swap but before that stream's word 0 is served by that stream.

Two flags mark the snapshots that a resend stream must not delay. The first is set by the hold mark on the first beat of pass 2 (hold_issue without hold_flush) and cleared when the snapshot's first drain begins (activate). The second runs from that drain to the swap. A single flag is not enough, because with backpressure on the kernel port a snapshot can begin its second pass before the previous one has swapped.

============================== ===== ======================= ==================================================
Register                       Clock Reset                   Use
============================== ===== ======================= ==================================================
u_regs.resend_pulse            aclk  AXI                     KCMD write with bit 0 set, one aclk cycle
u_regs.status_resend           aclk                          crossing register of STATUS[3]
u_regs.resend_request          clk                           crossing register of the pulse
u_regs.resend_seen             clk   core, to 1              edge detector
u_kernel.resend_pending        clk   core                    request not yet served, read as STATUS[3]
u_kernel.first_word_due        clk   core                    a stream has started and word 0 is not yet loaded
u_kernel.second_pass_begun     clk   core                    from the hold mark of pass 2 to the first drain
u_kernel.set_updating          clk   core                    from the first drain to the swap
============================== ===== ======================= ==================================================

The change also touches the stream sequencer's start (stream_issuing, stream_busy and stream_address now load on a swap or a resend start), the write response, which gives SLVERR for a resend during a core reset, and the STATUS read multiplexer.

The testbench's resend run (``+test=resend``, seed 1) measures the change with the snapshot bus always valid and kern_ready at 1. Cycles count clk edges.

================================================================ ================================
Figure                                                           Cycles
================================================================ ================================
request to word 0 of its resend stream, largest                  7, against a bound of 92 + 4
snapshot_cycles with one resend at every aclk offset of a        885, against 884 without resends
one-shot and a continuous run
================================================================ ================================

At release 1.1, synthesis of the changed top gave 8,952 cells against 8,905 for release 1.0.1, of which 3,355 are registers against 3,347 (run 16).
