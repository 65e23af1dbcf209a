Releases
========

Every release of Seward-XTE was built by one ``make -j2 signoff`` from a fresh clone with an empty
build folder, which recorded the sign-off of each level with ``--record``. The release runs of the
sign-off command (``--release``) then ran on the same build. The run records beside this page hold
the stages, paths and reports. This page keeps what each release changed and what it left open.

======= ======= === ================================= ==============================================
Release Commit  Run Levels signed off                 Record
======= ======= === ================================= ==============================================
1.0     745f054 11  xte_tile, xte_top                 Closure on the frozen outline (runs 10 and 11)
1.0.1   8a0fc04 14  xte_tile, xte_top                 Run 14, release 1.0.1
1.1     54c0bb8 16  xte_tile, xte_top, xte_top-resend Runs 15 and 16, release 1.1
1.2     7a7fb98 18  xte_tile, xte_top                 Runs 17 and 18, release 1.2
1.3     643512e 21  xte_tile, xte_top                 Runs 19 to 21, releases 1.3 and 1.3.1
1.3.1   643512e 21  xte_top-stall                     Runs 19 to 21, releases 1.3 and 1.3.1
1.4     0dba161 24  xte_tile, xte_top                 Runs 22 to 24, release 1.4
======= ======= === ================================= ==============================================

The tile gives the same sign-off figures in releases 1.0 to 1.1: setup +49.7 ps at SS, hold
+17.3 ps at FF and 3,995 um2 of cell area. Release 1.2 rebuilt it with +35.3 ps, +10.5 ps and
3,799 um2. The top changed from release to release. Its
figures are read at sign-off, with setup at SS and hold at FF:

=================================== ================ ================ ================ ================
Figure                              1.0, run 11      1.0.1, run 14    1.1, run 16      1.2, run 18
                                    xte_top          xte_top          xte_top-resend   xte_top
=================================== ================ ================ ================ ================
func setup, SS                      +9.8 ps          +41.2 ps         +40.3 ps         +30.1 ps
func hold, FF                       +9.9 ps          +10.4 ps         +11.9 ps         +12.9 ps
func setup, SS, maximum RC          -2.9 ps          +33.8 ps         +34.1 ps         +20.3 ps
standalone shift constraints,       1.79 ps (FAIL)   0.00 ps          PASS             PASS
largest difference (limit 1 ps)
shapes outside the outline          210 LEF, 7,685   none             none             none
                                    GDS
smallest handoff slack              30.6 ps          44.8 ps          32.9 ps          47.9 ps
static drop                         0.64%            0.75%            0.75%            0.74%
control mutants caught              95%              95%              95%              95%
=================================== ================ ================ ================ ================

At release 1.0 the maximum-RC figure comes from the hand-off's timing, and in the later releases
from the ECO stage. Both scale the nominal extraction by 1.1. The record of release 1.1 gives its
hand-off checks as passed, without the largest difference.

Release 1.0
-----------

Release 1.0 is commit 745f054, recorded as run 11. Run 11 repeats run 10 with one more step in
the testbench's register test, which catches the one mutant that survived run 10. Both levels
gave SIGNOFF PASS in the recorded run and with ``--release``, and the project's own checks
passed.

The release as a whole was not signed off, for three reasons:

- The top's standalone shift-mode constraints differed from the project's constraints by up to
  1.79 ps, against 1 ps, because the project's constraints take another clk reference register
  at SS than at FF.
- The top's core lay on the die outline, so its supply metal reached 0.023 um past the bottom
  edge in the LEF and 0.057 um in the GDS.
- At the hand-off's maximum RC the top's func setup at SS was -2.9 ps, on scan_in[25] into
  u_tile_6.

Release 1.0.1
-------------

Release 1.0.1 is commit 8a0fc04, recorded as run 14, on the RTL, constraints and outline of
release 1.0. The top's release run, ``make handoff`` and ``make integration-test`` ran on the same
build at commit 7871d8b, which changes only the hand-off's make rules. The first build for this
release, run 12 at commit 61f6eeb, failed the top's sign-off on DRC. There the router had joined
M1 pins with overlapping M1 stubs (two V0.M1.AUX.3 markers), so the top routes its signals from M2
since commit dc4fc8c (run 13).

Release 1.0.1 closes what release 1.0 left:

- The hand-off writes the standalone constraints one file per mode and corner, and each agrees
  with the project's constraints at its corner to 0.00 ps.
- The top's core is inset from the outline by 1.08 um, as the tile's, and every shape of the LEF
  and the GDS lies inside the outline.
- The ECO and final stages time func and shift in the open timer, one session a mode and corner,
  and read sign-off's worst setup and hold to 0.1 ps at both levels.
- Placement estimates wires from the extraction rules, which cut the scan input into u_tile_6
  from 443 ps to 302 ps at SS and the top's cells by about 1,250.
- The ECO stage's repair and routing retries were seen acting on scripted bad inputs (ECO stage
  self-tests on the routed tile).

Run 12, the build for release 1.0.1, gives the causes and fixes, and Run 14, release 1.0.1, the
release run. The placed cells of run 14 by class (``make cell-classes``) are:

======================================= ======== ========
Class                                   xte_tile xte_top
======================================= ======== ========
everything else, as synthesized         16,432   5,368
resized cells                           6,241    3,170
RTL fanout copies                       657      273
design-rule buffers                     3,974    7,192
hold buffers                            2,076    1,770
gates rebuilt by repair                 725      97
scan_en tree                            503      522
timing-repair buffers                   453      416
clock tree                              398      257
port buffers                            239      410
tie cells                               1        203
placed cells                            31,699   19,678
======================================= ======== ========

All levels place 8 x 31,699 + 19,678 = 273,270 cells. The requirement's about 205,000 cells
compare with the synthesized cells of every level, 8 x 24,133 + 8,905 = 201,969. Sign-off's
all-levels count, without synthesized buffers and ties, is 201,516.

Release 1.1
-----------

Release 1.1 is commit 54c0bb8, recorded as run 16. It adds the kernel resend (KCMD at 0x010 and
STATUS[3] resend_pending, Seward-XTE interface, Kernel resend) as a functional ECO on the routed
top of release 1.0.1, and signs off the changed top as xte_top-resend beside the unchanged
xte_tile and xte_top. The changed top is the top that release 1.1 delivers.

In this release rtl/, tb/ and flow/ stayed at release 1.0.1, and make applied the RTL and
testbench patches of ``eco/`` to a copy. The ECO stage copied the cones of the 12 changed and 8
new registers into the routed base top, removed the 29 base cells that then drove nothing, and
placed, routed and repaired the new cells with every base cell locked. No base cell was moved or
resized. The release runs gave SIGNOFF PASS at all three designs (28, 30 and 31 checks), and
``make handoff-resend`` and ``make resend-integration-test`` passed. These goals exist at commit
54c0bb8 only.

Run 15, at commit 341f258, was the first record of the same layouts. One control mutant of the
new logic survived it (u_regs.resend_request inverted), and commit 54c0bb8 adds the testbench check
that catches it. Runs 15 and 16, release 1.1, gives the ECO's figures, the frozen check and the
mutant's cause.

With the changed top, all levels place 8 x 31,699 + 19,830 = 273,422 cells and synthesize
8 x 24,133 + 8,952 = 202,016. At this release the top's locked limits still named the plan's
13,000 cells in a comment, beside a limit of 26,000, where the specification had corrected the
plan to 9,000. Commit 1dff58f, on the way to release 1.2, plans 9,000 cells in that comment and sets
the limit to 18,000.

Release 1.2
-----------

Release 1.2 is commit 7a7fb98, recorded as run 18. It is a full-layer revision of both levels: the
kernel resend of release 1.1 moved into the RTL and onto the top's scan chains, and the layout
recovered area, hold buffers and scan enable buffers at their causes. Both levels gave SIGNOFF
PASS in the recorded run and with ``--release``, and ``make integration-test`` passed.

The release left open, in ``signoff/pending``:

- four recovery targets: the tile's power (9.311 mW against 8.95), the top's own power
  (10.793 mW against 9.9), the top's placed cells (16,674 against 16,000) and its hold buffers
  (1,607 against 1,000).
- the hand-off's Liberty check, which failed on s_axi_bready's hold from aclk (up to 1.30 ps
  larger in shift than in func, against 0.5 ps) because the kit's scan flop checks D under
  ``!SE`` and without condition.

Run 17, the first build of the release, failed at the top on two tile inputs that the scan chain
order had rewired. ``release_1_2.rst`` gives the cause and the before-and-after tables.

Releases 1.3 and 1.3.1
----------------------

Release 1.3 and release 1.3.1 are commit 643512e, recorded as run 21, one build from a fresh
clone with an empty build folder. Release 1.3 is a full-layer revision of both levels that adds
16 spare-cell clusters to the tile and 58 to the top, on the scan chains and kept out of repair,
and leaves the function as it is. Release 1.3.1 is the metal-only ECO that adds STATUS[4]
stream_stalled to the routed 1.3 top with its spares, signed off as xte_top-stall with no cell
added, removed, moved or resized and the base layers, ports, pins, pin order and outline frozen.
All three designs gave SIGNOFF PASS in the recorded run, xte_tile and xte_top with ``--release``
as well (xte_top-stall's release run had passed 26 checks (every one but mutants, drc, levels and goals) and failed none when the session's landing stopped it), every hand-off check
passed at both levels and on the changed top, and ``make integration-test`` passed.
``release_1_3.rst`` gives the figures against release 1.2 and what stays open.

Run 20, from a fresh clone of fe422ee, built the same layouts and signed off the tile and the top,
but the changed top's sign-off ran at a later commit and was stopped before it ended. The four
recovery targets of release 1.2 stay missed and listed in ``signoff/pending``.

Release 1.4
-----------

Release 1.4 is commit 0dba161, recorded as run 24, one build from a fresh clone with an empty build
folder. It is a full-layer revision of both levels that folds STATUS[4] stream_stalled into the RTL
and repairs three faults of releases 1.3 and 1.3.1: a write or read withdrawn by aresetn before its
handshake still acted, the tile's update_enabled assertion did not allow scan_en, and no sign-off
mode timed scan_en's paths. Run 23's top sign-off then found that the testbench and three more tile
assertions did not allow for shift at the top's gate level, which commits 4cae3ab and 0dba161
repair. The testbench now compiles in under a minute (commit 658c714). Both levels gave SIGNOFF PASS
in run 24's recorded and release runs. ``release_1_4.rst`` gives the faults, the figures against
release 1.3 and what stays open.
