Release 1.4 (runs 22 to 24)
===========================

Release 1.4 is a full-layer revision of both levels. It folds STATUS[4] stream_stalled, which
release 1.3.1 added to the routed top by a metal-only ECO, into rtl/, tb/ and doc/, and repairs
three faults found against releases 1.3 and 1.3.1. Both levels are laid out again from RTL. The
release is commit 0dba161, built and signed off by run 24 from a fresh clone with an empty build
folder. Run 22 built the same layouts from commit bc459c2, and run 23 signed them off at commit
658c714, where the top's gate-level runs found that the testbench and three tile assertions did
not allow for scan shift at the gate level.

Faults and repairs
------------------

A write withdrawn by aresetn before its handshake still acted. The register file's write state
machine acted in WRITE_ACCEPT on the input registers, sampled one aclk edge before the handshake
edge, and never looked at awvalid and wvalid at that edge. A master that dropped the valids with
aresetn got its CTRL.start or KCMD.resend pulse sent to the clk side, which arrived before the
synchronized AXI reset acted, so a run or a resend stream followed a write that never transferred.
The write now acts only if both valids are 1 at the pins at the edge that ends WRITE_ACCEPT, and
otherwise returns to idle with no effect and no response. READ_ACCEPT had the same cause and is
repaired the same way. No latency moved. The testbench's withdrawn_request run sweeps aresetn over
12 clk offsets from the valids for a start and a resend, and reads the same way. On the RTL before
the repair it failed with 24 misses, among them::

    start at offset 2: STATUS.busy 1 after the AXI reset, handshake 0
    resend at offset 2: 1 streams, 1 of them resends, handshake 0
    access to 000 at offset 4: bvalid with no handshake

On the repaired RTL 7 of 12 starts and 7 of 12 resends had their handshake, and each was followed
by exactly one run or stream.

The tile's assertion update_enabled took every change of the accumulators as one of an edge with
accumulate_enable, but scan_en opens the accumulate gate through its test enable, so it could fire
in scan shift. It now allows scan_en. The new shift_entry run enters shift with the assertions on.
In the form that run 22 signed off (commit bc459c2), its entries with kern_ready at 1 found the
tiles inside a pass or with a zero partial sum, and it passed on the RTL before the repair as
well. A probe of that RTL then found the tiles with a non-zero partial sum and accumulate_enable
at 0 while the kernel port holds a set back, so commit 2412983 adds an entry there (kern_ready at
0, shift 2,600 cycles after the first beat). On the RTL before the repair it stops with::

    %Error: xte_tile_accum.sv:81: Assertion failed in xte_tb.dut.u_tile_0.u_accum.update_enabled

and on the repaired RTL it passes. That commit changes only the testbench. Run 22 did not include
it, and runs 23 and 24 do.

No sign-off mode timed scan_en's paths: both levels' constraints held scan_en at 1 in shift mode by
case analysis, against the comment that claimed shift mode bounded the flow mode's multicycles.
The shift mode now leaves scan_en free, so sign-off, the ECO stage and flat timing time the paths
from scan_en to the scan flops' SE pins, the clock gates' test enables and the tiles' pins at
5 ns, with the tester's 40% of the period at the top and the top's 60% at the tile. The hand-off's
shift views carry scan_en's arcs, and the Liberty check takes scan_en as a pin that func alone
holds, with a self-test case that it fails.

Shift at the top's gate level
-----------------------------

Run 23's top sign-off failed its gate-level runs of stalls,shift_entry with every seed, at the
first shift edges::

    BENCH FAIL stalls,shift_entry, cycle 5937: arready with a read outstanding or no read address
    %Error: xte_tile.sv:170: Assertion failed in xte_tb.dut.u_u_tile_1.drain_latency

These runs take the routed top's netlist with the tiles as RTL. In shift every register of the
top loads scan data, so the AXI4-Lite outputs and every tile input carry arbitrary values. The
testbench held its AXI4-Lite checks only by aresetn, where it held its kernel-port checks by
scan_mode too, and it left shift by lowering scan_en and scan_mode with both resets at 1, so the
next edges ran the top from the shifted state. Three tile assertions (update_at_r6, drain_latency
and drain_index_range) took the tile's inputs as the top drives them in functional mode. Commit
4cae3ab makes each of them skip the edges whose pipeline saw a shift edge. Commit 0dba161 holds
the testbench's AXI4-Lite checks in scan mode and leaves shift by lowering both resets with
scan_en, so that the first edge with scan_en at 0 loads the reset values. On the gate-level top
stalls,shift_entry then passes with seeds 1, 2 and 3 and with every register started at 1, and
run 24's gate-level runs passed at both levels. The
RTL runs print the same logs as before, except that in stalls,shift_entry each tile's reset now
falls at the first edge after the pins, which lowers the simulator's reset-high time of each tile
by 30.7 ns. On the RTL before the repairs the run still stops on update_enabled. Assertions are
not synthesized, so the netlists and layouts are run 22's byte for byte.

The same run's levels check failed because the top's sign-off was started beside the tile's, and
the levels check found no tile run that had judged the tile's GDS. Run 24 starts the top's
sign-off after the tile's has passed.

Testbench compile time
----------------------

The simulator copies every task into its caller, so with the stall runs and the new runs folded
in, the testbench's one test process became a single function of 238,620 lines of C++ that took
about 27 minutes to compile, five times or more a sign-off run. Commit 658c714 runs each test and
each AXI4-Lite transfer in a fork of its own, which the simulator compiles as a function of its
own and runs in the caller's time step, so no edge moves. Every run's log stayed the same.

=========================================== ================ ================
Figure                                      Before           After
=========================================== ================ ================
C++ compile of the testbench, 4 jobs, -O1   1,651 s          43 s
largest testbench function, lines of C++    238,620          12,418
xte_tile recorded sign-off                  3 h 28 min       37 min
``.ci/run`` on a clean clone, empty HOME    91 min           11 min
=========================================== ================ ================

The compile figures are the testbench of commits 2412983 and 658c714, built with the sign-off's
options, the sign-off times are runs 22 and 24, and the CI times are clean clones of bc459c2 and
0dba161.

What was run
------------

Run 24 is one build from a fresh clone with an empty build folder. The clone was made at commit
4cae3ab and brought to commit 0dba161, which changes only the testbench, before the sign-off:

- ``make -j3 tile-checks tile-scan-shift tile-xcheck top-checks top-scan-shift top-xcheck
  flat-timing top-clock-gap`` built both levels from RTL and ran the project's checks: floorplan,
  spares, fanout, SLVT, scan shift, reset X check, flat timing and clock balance. All passed.
- ``make signoff-tile`` (with ``--record``): SIGNOFF PASS xte_tile, 27 checks, in 37 minutes.
- The top's recorded sign-off, the same command, started when the tile's had passed: SIGNOFF PASS
  xte_top, 29 checks, in 48 minutes, and the IR share check of both levels passed (0.815% against
  3.0%).
- The release runs, ``make signoff-release-tile`` and ``make signoff-release-top``: SIGNOFF PASS
  xte_tile (28 checks) and SIGNOFF PASS xte_top (30 checks).
- ``make handoff``: every view of both levels written, and all 16 checks passed (Liberty, outline,
  parasitics, and the standalone constraints in both modes at each corner). ``make
  integration-test``, ``make handoff-liberty-selftest`` and ``make handoff-sdc-selftest`` passed.
- ``make cell-classes`` and ``make record-pictures`` counted the placed cells and drew the pictures
  in ``runs/``.

``.ci/run`` on a clean clone of 0dba161 with an empty HOME passed 8 of 8 steps in 650 s.

Run 23 signed off the same layouts at commit 658c714 (xte_tile PASS, xte_top FAIL, above), and
``make handoff``, its self-tests and the integration test passed on that build. Run 22 built
them from commit bc459c2, where xte_tile's sign-off passed and the top's had not ended. The final
DEFs of runs 22, 23 and 24 are byte for byte the same. The ``_run24`` files are excerpts of the
sign-off reports (``scripts/signoff_excerpt.py``).

Timing
------

Setup at SS and hold at FF in ps, from run 24's recorded sign-off, maximum and minimum RC from the
ECO stage, flat timing from ``make flat-timing`` and the handoff paths from ``make top-clock-gap``,
and the cell counts from ``make cell-classes``, all on run 24's layouts.

===================================== ========= ========= ========= =========
Figure                                Tile 1.3  Tile 1.4  Top 1.3   Top 1.4
===================================== ========= ========= ========= =========
func setup, SS                        +30.0     +30.0     +26.1     +45.7
func hold, FF                         +11.0     +11.0     +13.1     +9.7
shift setup, SS                       +1,729.9  +1,468.9  +2,455.9  +1,948.6
func setup, SS, maximum RC            +22.3     +22.3     +18.1     +37.4
func hold, FF, minimum RC             +11.0     +11.0     +12.8     +8.5
flat timing, setup / hold             n/a       n/a       +18.1     +30.0
                                                          / +11.0   / +10.3
handoff paths, worst of 3 corners     n/a       n/a       32.4      24.3
synthesized cells                     24,133    24,133    8,917     8,972
placed cells, spares apart            28,257    28,257    16,826    17,407
hold buffers                          390       390       1,196     1,625
spare clusters                        16        16        58        61
===================================== ========= ========= ========= =========

The shift rows fall at both levels because shift mode now times scan_en: the worst shift path at
the top is scan_en into a tile's accumulate gate (u_tile_5, SE of a clock gate), +1,953.3 ps in
flat timing. scan_en must reach its pin 1,011 ps before a shift edge (rising) and 989 ps before
the capture pulse (falling), measured from the clk edge at the registers, and it may change from
that edge on (hold slack 50.1 ps at FF). The integration notes' Scan section gives these figures.

The tile's recorded run shows the change of constraints: its worst shift path is now scan_en
into u_accum.neighbor[2].u_accumulate_gate (SE of the clock gate) at +1,468.9 ps, and
``signoff.csv`` records one exception where it had two and 22,606 timed endpoints where it had
18,096.

The top's recorded run reads a static drop of 0.74% and 107.7 mW on the workload, because its
power and drop now count each tile at the 9.334 mW of the tile's own run. Run 22's trial, without a
tile run beside it, read 0.57% and 33.06 mW. The top's own cells draw 10.855 mW in both.

The tile's figures equal release 1.3's, since its RTL changed only in assertions and its ECO stage
found nothing to repair in the new shift mode. Its DEF was not compared with run 21's, whose build
folder is gone. The top's RTL gained the stall flag and the handshake checks (55 more synthesized
cells), so its layout is new, with three more spare clusters (61, 854 spare cells) from the same
binning. Its worst func setup improved from +26.1 to +45.7 ps and its hold buffers rose from 1,196
to 1,625 (895 on paths from input ports); these counts have swung by hundreds between builds before,
so no cause is claimed.

Port rule in the documents
--------------------------

The interface and the specification said that every switching port is registered next to its
pin and that only kern_ready, s_axi_bready and s_axi_rready also drive logic, the enable of their
channel's output register. Release 1.4 made s_axi_awvalid, s_axi_wvalid and s_axi_arvalid drive
the register file's handshake logic, and snap_valid and snap_last already drove the logic in front
of snap_ready's register, snap_valid also the snapshot input register's clock gate. Both documents
now name these exceptions in the one sentence. The change is to documents only, so no run was made
for it. The figures below come from a walk of run 24's routed top netlist from each input pin to
the first register or clock gate, with buffers and inverters not counted. The walk is not part of
the flow and is not kept.

=================================== =========== =========
Input                               Logic cells Registers
=================================== =========== =========
s_axi_awvalid, s_axi_wvalid (each)  35          27
s_axi_arvalid                       98          49
kern_ready                          73          67
snap_last                           4           2
snap_valid                          2           2 and the input clock gate
s_axi_bready, s_axi_rready (each)   1           1
=================================== =========== =========

The walk held neither scan_mode nor scan_en at 0, so it also found rst_n, aresetn and scan_mode
reaching logic through the scan-mode reset bypass, and scan_en reaching every SE pin through a
buffer tree. The sentence is therefore stated for functional mode. The other data, address and
strobe inputs reach only their registers.

Left open
---------

- No port shows that shift_entry's held entry reaches the feeder's wait, and the AXI4-Lite checks
  stand aside while scan_mode is 1 (Seward-XTE testbench, Known weaknesses).
- Release 1.2's recovery targets stay missed (``signoff/pending``).
