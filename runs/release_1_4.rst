Release 1.4 (run 22)
====================

Release 1.4 is a full-layer revision of both levels. It folds STATUS[4] stream_stalled, which
release 1.3.1 added to the routed top by a metal-only ECO, into rtl/, tb/ and doc/, and repairs
three faults found against releases 1.3 and 1.3.1. Both levels are laid out again from RTL and
built from commit bc459c2 by one ``make -j2 signoff`` from a fresh clone with an empty build
folder (run 22).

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

and on the repaired RTL it passes. That commit changes only the testbench, and run 22 did not
include it.

No sign-off mode timed scan_en's paths: both levels' constraints held scan_en at 1 in shift mode by
case analysis, against the comment that claimed shift mode bounded the flow mode's multicycles.
The shift mode now leaves scan_en free, so sign-off, the ECO stage and flat timing time the paths
from scan_en to the scan flops' SE pins, the clock gates' test enables and the tiles' pins at
5 ns, with the tester's 40% of the period at the top and the top's 60% at the tile. The hand-off's
shift views carry scan_en's arcs, and the Liberty check takes scan_en as a pin that func alone
holds, with a self-test case that it fails.

What was run
------------

Run 22 is one build, from a fresh clone of commit bc459c2 with an empty build folder:

- ``make -j2 signoff`` (with ``--record``) built both levels from RTL and ran the project's checks on the way: floorplan, spares, fanout,
  SLVT, scan shift, reset X check, flat timing and clock balance. At xte_tile the recorded sign-off gave SIGNOFF PASS.
- The top's recorded sign-off was started by hand beside the tile's, with the same command and
  ``--out build/signoff_top22/xte_top``, because each level's run spent most of its time compiling
  the bench (one compile of the testbench's process takes about 25 minutes). The make's own top
  run starts only after the tile's and is not the recorded one. At xte_top the recorded sign-off had not ended at landing. 15 checks had passed (lock, size, structure, design, equiv, placement, lvs, crossings, rtl, grid, power, electrical, parasitics, slack, corners) and none had failed.
- ``make handoff``: every view of both levels written, and all 16 checks passed (Liberty,
  outline, parasitics, and the standalone constraints in both modes at each corner).
  ``make integration-test``, ``make handoff-liberty-selftest`` (with its new case, a func view
  that times scan_en) and ``make handoff-sdc-selftest`` passed.
- ``make record-pictures`` drew the pictures in ``runs/``.

``.ci/run`` on a clean clone of bc459c2 with an empty HOME passed 8 of 8 steps in 91 minutes,
where it took about 20 before the testbench grew (README, Open).

The release runs (``--release``) were not started, because the recorded runs had not ended in
time for them to end before the session's landing.

The final DEFs of both levels are byte for byte those of the session's working build, on which
the trial sign-off runs with ``--only`` of the timing, logic and layout groups (and lvs) passed at
both levels, and on which ``make cell-classes`` was run. The ``_run22``
files are excerpts of the sign-off reports (``scripts/signoff_excerpt.py``) where a run ended.

Timing
------

Setup at SS and hold at FF in ps, from the trial sign-off runs on the working build, whose final
DEFs are byte for byte run 22's, maximum and minimum RC from the ECO stage, flat timing from
``make flat-timing`` and the handoff paths from ``make top-clock-gap``, all on run 22's layouts.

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
18,096. The top's rows in ``signoff.csv`` stay release 1.3's until its recorded run ends.

The tile's figures equal release 1.3's, since its RTL changed only in an assertion and its ECO
stage found nothing to repair in the new shift mode. Its DEF was not compared with run 21's,
whose build folder is gone. The top's RTL gained the
stall flag and the handshake checks (55 more synthesized cells), so its layout is new, with three
more spare clusters (61, 854 spare cells) from the same binning. Its worst func setup improved
from +26.1 to +45.7 ps and its hold buffers rose from 1,196 to 1,625 (895 on paths from input
ports); these counts have swung by hundreds between builds before, so no cause is claimed.

Left open
---------

- shift_entry's held entry (commit 2412983) is not in run 22, and no port shows that it reaches
  the feeder's wait (Seward-XTE testbench, Known weaknesses).
- Release 1.2's recovery targets stay missed (``signoff/pending``).
- The release runs were not run.
