Release 1.2 (run 18)
====================

Release 1.2 is commit 7a7fb98, recorded as run 18. It is the next full-layer revision of both
levels: the kernel resend is in the RTL and on the top's scan chains, the testbench is the locked
one, and the layout flow recovers area, hold buffers and scan enable buffers at their causes. Its
top (xte_top) is the top that the release delivers; xte_top-resend and the resend ECO of release
1.1 are gone from main, and release 1.1 stays buildable from commit 54c0bb8.

What was run
------------

All of it on one build, from a fresh clone of commit 7a7fb98 with an empty build folder:

- ``make -j2 signoff`` (with ``--record``): SIGNOFF PASS xte_tile (27 checks) and SIGNOFF PASS
  xte_top (29 checks), with the project's checks on the way: floorplan, fanout, SLVT, scan shift,
  reset X check, flat timing, clock balance and the IR share.
- ``make signoff-release``: SIGNOFF PASS at xte_tile (28 checks) and at xte_top (30 checks).
- ``make handoff``: every view of both levels was written, and every check passed but one, the
  Liberty check of the top's views, which failed on one arc (see Hand-off below).
- ``make integration-test``: PASS.
- ``make cell-classes`` and ``make power-groups`` for the tables below.

The tile's final DEF is byte for byte that of run 17, whose tile was signed off the same way.
The ``_run18`` files are excerpts of the sign-off reports (``scripts/signoff_excerpt.py``), and
the pictures ``xte_tile.png``, ``xte_tile_place.png``, ``xte_top.png`` and ``xte_top_place.png``
are this run's.

Targets
-------

============================== ============== ============== ====================== =============
Figure                         Release 1.1    Release 1.2    Target                 Verdict
============================== ============== ============== ====================== =============
tile placed cells              31,699         28,286         at most 29,500         met
top placed cells, own          19,830         16,674         at most 16,000         missed
tile hold buffers              2,076          383            at most 600            met
top hold buffers               1,802          1,607          at most 1,000          missed
tile power, TT, workload       9.427 mW       9.311 mW       at most 8.95 mW        missed
top own cells' power, TT       10.468 mW      10.793 mW      at most 9.9 mW         missed
============================== ============== ============== ====================== =============

Every other target of the specification holds in run 18 (see Timing below) but one hand-off
check (see Hand-off). The missed targets and that check stand in ``signoff/pending`` as project
rows (``release-1.2:...``) with these figures and causes.

Cells by class
--------------

Release 1.1's tile is run 14's, and its top is run 14's base top by class with the resend ECO's
181 added and 29 removed cells (19,830); the ECO's cells are not split by class here.

======================================= ======== ======== ======== ========
Class                                   Tile 1.1 Tile 1.2 Top 1.1  Top 1.2
                                                          (base)
======================================= ======== ======== ======== ========
everything else, as synthesized         16,432   16,100   5,368    6,041
resized cells                           6,241    7,174    3,170    2,444
RTL fanout copies                       657      657      273      273
design-rule buffers                     3,974    1,088    7,192    2,691
hold buffers                            2,076    383      1,770    1,607
gates rebuilt by repair                 725      205      97       253
scan_en tree                            503      236      522      259
timing-repair buffers                   453      1,798    416      2,074
clock tree                              398      401      257      413
port buffers                            239      243      410      416
tie cells                               1        1        203      203
placed cells                            31,699   28,286   19,678   16,674
======================================= ======== ======== ======== ========

All levels place 8 x 28,286 + 16,674 = 242,962 cells (release 1.1: 273,422). The synthesized
cells are 8 x 24,133 + 8,944 = 202,008.

Hold buffers by the path that they pad
--------------------------------------

Each hold buffer is followed through added buffers to the endpoints that it pads, and counted in
the first group that fits (input ports, SRAM data pins, scan inputs, other paths). At the top the
delay cells that the flow places once on each snapshot, kernel-ready and AXI input
(``input_delay*``, 647) count as hold buffers under input ports.

================== ======== ======== ======== ========
Path               Tile 1.1 Tile 1.2 Top 1.1  Top 1.2
================== ======== ======== ======== ========
input ports        193      258      1,086    881
SRAM data pins     0        0        40       54
scan inputs (SI)   1,855    83       183      46
other paths        28       42       493      626
all hold buffers   2,076    383      1,802    1,607
================== ======== ======== ======== ========

Power by group
--------------

Sign-off's per-instance power at TT on the workload, joined with the cell classes
(``make power-groups``), in mW. Release 1.1's figures are ``power_release_1_1.rst``'s.

======================= ======== ======== ======== ========
Group                   Tile 1.1 Tile 1.2 Top 1.1  Top 1.2
======================= ======== ======== ======== ========
clock tree              2.2517   2.1032   2.4861   3.0016
clock gates             0.0142   0.0152   0.0165   0.0294
registers               4.7084   4.9638   4.8235   4.7667
logic                   1.1938   1.2842   0.6019   0.7283
hold buffers            0.0639   0.0199   0.0872   0.1101
design-rule buffers     1.0478   0.6217   2.2580   1.1856
scan_en buffers         0.0001   0.0001   0.0003   0.0002
port buffers            0.0290   0.0278   0.0545   0.0254
timing-repair buffers   0.1184   0.2753   0.1297   0.9459
ECO cells               n/a      n/a      0.0104   n/a
own cells               9.4273   9.3113   10.4681  10.7931
SRAMs                   n/a      n/a      22.1949  22.1932
tiles                   n/a      n/a      75.4186  74.4902
level total             9.4273   9.3113   108.0815 107.4765
======================= ======== ======== ======== ========

The tile's power fell by 0.116 mW: design-rule buffers -0.426, hold buffers -0.044 and clock
tree -0.149 mW, against timing-repair buffers +0.157, registers +0.255 (the same 4,469 flops; the
cause was not read) and logic +0.090 mW. The top's own cells draw 0.325 mW more than in
release 1.1: design-rule buffers -1.072 mW, against timing-repair buffers +0.816, the clock tree
+0.516 (409 cells against 253; a tree of BUFx4, BUFx8 and BUFx12f with the SRAMs clocked 50 ps
ahead) and logic +0.126 mW. The top's total falls by 0.605 mW, mostly through the tiles (8 x
0.116 mW). Each tile counts with the tile's own run, and every SRAM with its Liberty power.

Timing
------

Worst slack from sign-off's timing of the GDS, in ps. Setup at SS, hold at FF, both modes; the
RC-corner rows are the ECO stage's (nominal extraction scaled by 1.1 and 0.9, the project's
assumption), and flat timing is the top with every tile's netlist and parasitics.

==================================== ======== ======== ======== ========
Path                                 Tile 1.1 Tile 1.2 Top 1.1  Top 1.2
==================================== ======== ======== ======== ========
func setup, SS                       +49.7    +35.3    +40.3    +30.1
func setup, TT                       +179.0   +158.2   +171.8   +169.9
func setup, FF                       +216.4   +202.1   +243.3   +242.5
func hold, SS                        +44.7    +31.2    +29.4    +49.8
func hold, TT                        +26.9    +19.7    +21.6    +27.9
func hold, FF                        +17.3    +10.5    +11.9    +12.9
shift setup, SS                      +1,744.7 +1,716.9 +2,381.3 +2,432.5
shift hold, FF                       +17.3    +10.5    +11.9    +12.9
func setup, SS, maximum RC           +42.7    +27.3    +34.1    +20.3
func hold, FF, minimum RC            +15.9    +10.3    +11.8    +11.1
flat timing, setup SS / hold FF      n/a      n/a      +36.2 /  +32.3 /
                                                       +11.9    +10.5
aclk-clk handoff paths, 3 corners    n/a      n/a      +32.9    +47.9
==================================== ======== ======== ======== ========

The tile's hold margin fell from 17.3 to 10.5 ps because the flow now repairs hold to 5 ps before
routing instead of 20 (specification, Hold margin). Its setup fell from 49.7 to 35.3 ps; the
trials did not split that fall by fix.

Hand-off
--------

``make handoff`` (run again with ``-k`` to finish every check) wrote every view of both levels.
Every check passed (the tile's Liberty views, both levels' SDC at each mode and corner within
1.0 ps, the maximum and minimum RC parasitics, and the outlines) except the Liberty check of the
top's views, which failed on one arc:

- ``s_axi_bready hold_rising from aclk`` is 343.92 ps in func and 345.22 ps in shift at SS, and
  191.22 and 191.98 ps at FF. The check allows 0.5 ps between the modes for arcs that neither the
  resets nor the clock pins explain.

What was read: the whole table moves by the same 0.76 ps at FF in both edges; the arc comes from
one path (the port buffer, the two input delay cells, one hold buffer and an OAI21 into
u_regs.b_valid's D), and the timer reports that path with the same arrival, hold time and slack
(17.36 ps at FF) in both modes. Views written again from the func constraints with scan_mode set
to 1, with the shift mode's clock periods, or with the tile's shift views all kept the func value;
the func constraints with scan_en set to 1 gave the shift value. The kit's Liberty gives the
scan flop's D pin three hold checks: two under ``!SE`` (with SI at 1 and at 0) and one without a
condition, whose tables differ from the first by up to about 2 ps at some slews (SDFHx1, FF).
With scan_en at 1 the two conditional checks fall away, so the shift view takes the
unconditional table; at the path's own slews the timer reads the same 4.00 ps hold in both
modes. The check's rule, that shift moves no arc but those of the resets and clock pins, is
therefore wrong for arcs that end at scan flops' D pins; release 1.1's views happened to move
none of them by more than 0.5 ps. The check was left as it is, because a bound for those arcs
needs its own derivation from the Liberty and a self-test, and the item stands in
``signoff/pending`` (``release-1.2:handoff-liberty``).

What each fix moved
-------------------

The tile's fixes were judged one by one in run 17's trials (each a full flow and sign-off's power):

- Hold margin 20 to 5 ps, and scan chains ordered along the clock tree's leaves after it is built:
  hold buffers 2,076 to 383, of which scan inputs 1,855 to 83.
- Scan enable tree built once as planned groups of 20 and kept from repair: 503 to 236 cells.
- Placer repair kept virtual, design rules repaired on the final placement: design-rule buffers
  3,974 to 1,088, placed cells 31,699 to 28,286. Timing-repair buffers rose from 453 to 1,798,
  all of them added by setup repair after the clock tree.
- Clock tree of BUFx4 and BUFx8 only: 9.41 to 9.31 mW (the best of five power trials: placer
  repair virtual 9.48, placer buffers taken out 9.41, power priced in repair 9.46, repair barred
  from larger and LVT flops 9.49, BUFx4/BUFx8 clock tree 9.31 mW).

At the top, the fixes act together and were not separated:

- Fanout limit of 24 removed (the constraints set none), the placer's noise cures off, a wire
  length limit of 180 um and a slew margin of 10% in repair: design-rule buffers 7,192 to 2,691.
- Scan enable tree of groups of 20 within 60 um, tile pins on the repaired trunk: 522 to 259.
- Snapshot input hold: one sized delay of at most two cells behind each input's port buffer
  (647 cells), in place of chains of hold buffers (1,086 under input ports in release 1.1).
- Output buffers on the seven outputs that gates drive, and BUFx4f on scan_mode.

Three top builds were judged with sign-off's checks and the cell count, each differing from the
last by a fix that a failure called for:

============================================ ======== ======== ========= =============================
Top build                                    Placed   Hold     Own power Sign-off
============================================ ======== ======== ========= =============================
run 17 (commit d8d9669)                      18,345   2,864    not read  failed equiv, electrical
trial: chain tails kept, scan_en groups      15,820   1,178    10.525 mW equiv, rtl, gatesim, power,
fixed, output buffers (ac2dbc8)                                          slack passed; electrical
                                                                         failed on scan_mode (189 ps)
run 18, scan_mode on BUFx4f (7a7fb98)        16,674   1,607    10.793 mW SIGNOFF PASS
trial: run 18 with a BUFx4/BUFx8 clock tree  16,884   1,923    10.466 mW electrical, slack, gatesim,
                                                                         power passed
============================================ ======== ======== ========= =============================

The top's cell and hold buffer counts move by hundreds between builds that differ in one buffer:
hold repair on the global routes added 376 buffers in the trial and 614 in run 18. The best top
figures seen (15,820 placed cells, 1,178 hold buffers) come from a build that failed sign-off.

Why the missed targets are missed
---------------------------------

- Tile power (9.311 mW against 8.95): registers (4.96 mW) and the clock tree (2.10 mW) draw 76%
  of it; buffers draw 0.9 mW in all. The 5% cut rests on a wrong assumption, as the breakdown of
  release 1.1 showed: it needs fewer clocked registers or wider clock gating, an RTL change that
  this release did not make.
- Top own power (10.793 mW against 9.9 mW): the same cause; registers and the clock tree draw
  7.80 mW (72%) of it. A clock tree of BUFx4 and BUFx8 alone, on the same commit, drew 10.466 mW
  (-0.327 mW, of which the clock tree -0.261) but added 316 hold buffers and 210 placed cells; it
  was judged only by sign-off's electrical, slack, gate-level and power checks and is not in the
  release.
- Top placed cells (16,674 against 16,000) and hold buffers (1,607 against 1,000): 647 of the hold
  buffers are the input delay cells that the snapshot inputs need (40 to 60 ps at FF, see the
  specification, Hold margin); the other 960 come from hold repair at the clock tree and on the
  global routes. Moving the capture registers' clock toward the mean and the capture SRAMs' clock
  earlier (review finding P1's other choice) was not tried.

Run 17
------

Run 17 (commit e0b4944 and d8d9669) signed off the same tile. Its routed top failed sign-off:

- equiv and rtl found u_tile_1/feed_res[0] and u_tile_0/feed_res[127] differing from synthesis.
  The cause was the scan chain order at the clock tree stage: the path from the last flop of
  chains 32 and 33 to scan_out began at the inverter that also drove those tile inputs, and the
  order moved that inverter's input onto a new last flop. Commit ac2dbc8 keeps the last flop where
  the path is shared (3 of the top's 4 chains, none of the tile's).
- electrical found 47 pins over their slew limit at SS (u_tile_2/scan_en 234 ps against 159):
  groups of the scan enable tree took a tile pin on the tile's edge together with flops far off.
- port_buffers found kern_valid and s_axi_wready driven by gates with no buffer; release 1.1 had
  buffers there only because repair had put them in.
