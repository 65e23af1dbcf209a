Runs
====

Each row is a run that decided something. Setup WNS is read at SS and hold at FF, in functional
mode, in ps. Overflow is the global router's, and DRC counts the router's markers and, for a
sign-off run, the deck's markers beyond those that stock blocks also break. Area is the standard
cell area without fill, in um2. The records beside this table give the paths, causes and fixes,
and ``releases.rst`` lists the releases and what each changed.

=== ======== ========= ================ ========== ===== ======== ======== ===== ======= ========================
Run Level    Commit    Stage reached    Setup WNS  TNS   Hold WNS Overflow DRC   Area    Record
=== ======== ========= ================ ========== ===== ======== ======== ===== ======= ========================
1   xte_tile b451b92   placement        +32.3      0     n/a      n/a      n/a   4,091   taps.rst
2   xte_top  b451b92   placement        +28.1      0     n/a      n/a      n/a   2,241   xte_top_first_pass.rst
3   xte_tile 2d8a7f6   sign-off (FAIL)  +49.7      0     +17.3    0        0     3,995   xte_tile_first_pass.rst
4   xte_top  049cde7   GDS              +4.1       0     +12.3    0        0     n/a     xte_top_first_pass.rst
5   xte_top  831334d   GDS              +24.9      0     +11.4    0        0     n/a     xte_top_first_pass.rst
6   xte_top  e7ddd8f   GDS              +4.3       0     +11.9    0        0     n/a     xte_top_first_pass.rst
7   xte_tile 831334d   sign-off (PASS)  +49.7      0     +17.3    0        0     3,995   xte_tile_signoff_pass.txt
8   xte_top  afd785c   sign-off (FAIL)  +15.6      0     +11.3    0        0     2,525   xte_top_signoff_run1.txt
9   xte_top  443dc06   sign-off (PASS)  +15.6      0     +11.3    0        0     2,525   xte_top_signoff_pass.txt
10  xte_tile 1b5d615   release (PASS)   +49.7      0     +17.3    0        0     3,995   closure.rst
10  xte_top  1b5d615   release (PASS)   +9.8       0     +9.9     0        0     2,614   closure.rst
11  xte_tile 745f054   release (PASS)   +49.7      0     +17.3    0        0     3,995   closure.rst
11  xte_top  745f054   release (PASS)   +9.8       0     +9.9     0        0     2,614   closure.rst
12  xte_tile 61f6eeb   release (PASS)   +49.7      0     +17.3    0        0     3,995   release_1_0_1.rst
12  xte_top  61f6eeb   sign-off (FAIL)  +72.8      0     +10.3    0        2     2,534   release_1_0_1.rst
13  xte_top  dc4fc8c   sign-off (PASS)  +41.2      0     +10.4    0        0     2,543   release_1_0_1.rst
14  xte_tile 8a0fc04   release (PASS)   +49.7      0     +17.3    0        0     3,995   release_1_0_1_run14.rst
14  xte_top  8a0fc04   release (PASS)   +41.2      0     +10.4    0        0     2,543   release_1_0_1_run14.rst
15  xte_tile 341f258   release (PASS)   +49.7      0     +17.3    0        0     3,995   release_1_1.rst
15  xte_top  341f258   release (PASS)   +41.2      0     +10.4    0        0     2,543   release_1_1.rst
15  resend   341f258   release (PASS)   +40.3      0     +11.9    0        0     2,556   release_1_1.rst
16  xte_tile 54c0bb8   release (PASS)   +49.7      0     +17.3    0        0     3,995   release_1_1.rst
16  xte_top  54c0bb8   release (PASS)   +41.2      0     +10.4    0        0     2,543   release_1_1.rst
16  resend   54c0bb8   release (PASS)   +40.3      0     +11.9    0        0     2,556   release_1_1.rst
17  xte_tile e0b4944   release (PASS)   +35.3      0     +10.5    0        0     3,799   release_1_2.rst
17  xte_top  d8d9669   sign-off (FAIL)  n/a        n/a   n/a      0        0     n/a     release_1_2.rst
18  xte_tile 7a7fb98   release (PASS)   +35.3      0     +10.5    0        0     3,799   release_1_2.rst
18  xte_top  7a7fb98   release (PASS)   +30.1      0     +12.9    0        0     2,362   release_1_2.rst
19  xte_tile 6e78432   sign-off (PART)  +30.0      0     +11.0    0        0     3,821   release_1_3.rst
19  xte_top  6e78432   sign-off (PART)  +26.1      0     +13.1    0        0     2,425   release_1_3.rst
19  stall    d403bd9   sign-off (FAIL)  +27.4      0     +7.8     0        n/a   n/a     release_1_3.rst
20  xte_tile fe422ee   release (PASS)   +30.0      0     +11.0    0        0     3,821   release_1_3.rst
20  xte_top  fe422ee   release (PASS)   +26.1      0     +13.1    0        0     2,425   release_1_3.rst
20  stall    8cc007d   sign-off (stop)  +26.0      0     +8.5     0        n/a   n/a     release_1_3.rst
21  xte_tile 643512e   release (PASS)   +30.0      0     +11.0    0        0     3,821   release_1_3.rst
21  xte_top  643512e   release (PASS)   +26.1      0     +13.1    0        0     2,425   release_1_3.rst
21  stall    643512e   sign-off (PASS)  +26.0      0     +8.5     0        0     2,425   release_1_3.rst
22  xte_tile bc459c2   sign-off (PASS)  +30.0      0     +11.0    0        0     3,821   release_1_4.rst
22  xte_top  bc459c2   sign-off (stop)  +45.7      0     +9.7     0        0     2,465   release_1_4.rst
23  xte_tile 658c714   sign-off (PASS)  +30.0      0     +11.0    0        0     3,821   release_1_4.rst
23  xte_top  658c714   sign-off (FAIL)  +45.7      0     +9.7     0        0     2,465   release_1_4.rst
24  xte_tile 0dba161   release (PASS)   +30.0      0     +11.0    0        0     3,821   release_1_4.rst
24  xte_top  0dba161   release (PASS)   +45.7      0     +9.7     0        0     2,465   release_1_4.rst
=== ======== ========= ================ ========== ===== ======== ======== ===== ======= ========================

Run 1 was at TAPS = 12, every later run at TAPS = 11. Run 3 failed only its gate-level runs, which
stopped on a top-level assertion at time zero, and its run record; run 7 is the same layout
with the bench that holds assertions until both resets have acted. In run 5 the flow-mode hold
showed -3,496 ps from a scan_en multicycle that applied to both clocks at once, which run 6
corrected. Run 8 is the top's first whole sign-off, on the layout of run 6: 28 checks passed, among them
DRC, LVS, IR drop (0.64% against 2.5%), gate-level runs and the levels check on run 7, and only
the structure check failed, on 22 AXI4-Lite input bits that the register map never reads.
Run 9 is the same layout with those bits listed under the top's allowed unread inputs, and gives
SIGNOFF PASS with 29 checks passed.

Run 10 is the first closure and release run: one ``make -j2 signoff`` from a fresh clone of commit
1b5d615 with an empty build folder, which built both levels from RTL to GDS with the ECO stage on
the frozen outline, ran the project's own checks and recorded both levels' sign-off (SIGNOFF PASS,
27 checks at the tile and 29 at the top), then the release runs of both levels, which gave SIGNOFF PASS at
both levels with ``--release``, and ``make handoff`` and ``make integration-test`` on the same
build. ``closure.rst`` holds its stages, ECO table, clock balance before and after, flat timing
and hand-off checks; ``xte_tile_signoff_run10.txt`` and ``xte_top_signoff_run10.txt`` are
excerpts of its sign-off reports. The top's setup margin at sign-off fell from +15.6 ps (run 9)
to +9.8 ps: the worst path is now a scan input, scan_in[25] into u_tile_6, which the constraints
time in functional mode against 20% of the period, where run 9's was the aclk-to-clk handoff that
commit 0df0d0c registered. Run 11 repeats run 10 from a fresh clone of commit
745f054, which adds a bench step for the top's one surviving mutant of run 10, and gives the same
layouts and figures. ``signoff.csv`` holds the figures that the sign-off command recorded in run
11, and the ``_run11`` excerpts its reports.

The ECO stage's self-tests ran at commit df55d18 on the routed tile of release 1.0, and
``eco_selftest.rst`` records them. They change no layout: the timing repair acted as intended,
and the stage's routing loop did not act on pins without access or on markers left after its
first pass.

Run 12 is the build for release 1.0.1: one ``make -j2 signoff`` from a fresh clone of commit
61f6eeb with an empty build folder, which recorded SIGNOFF PASS for xte_tile and SIGNOFF FAIL for
xte_top, on drc alone (two markers of V0.M1.AUX.3, from overlapping M1 stubs of the router), then,
on the same build brought to commit 636aee0, the tile's release run (SIGNOFF PASS with
``--release``), ``make handoff`` with every check passing, ``make integration-test``,
``make cell-classes`` and ``make signoff-sram-power``, which failed (the worst node moved). The
top's core is inset from the outline, its placement estimates wires from the extraction rules,
and the ECO and final stages time in the open timer of sign-off; ``release_1_0_1.rst`` gives
causes, fixes and figures, and the ``_run12`` files are excerpts of its sign-off reports. The
tile's layout is that of run 11. Release 1.0.1 was not made.

Run 13 is the top of commit dc4fc8c, whose signals route from M2, built in the working build (not
a fresh clone) and signed off there with ``--record``: SIGNOFF PASS with 29 checks
(``xte_top_signoff_dc4fc8c.txt``). ``signoff.csv`` holds its figures for xte_top and run 12's for
xte_tile. No release run was made of it.

Run 14 is release 1.0.1: one ``make -j2 signoff`` from a fresh clone of commit 8a0fc04 with an
empty build folder gave SIGNOFF PASS at both levels with ``--record``, and on that build, at
commit 7871d8b, the release runs of both levels gave SIGNOFF PASS, and ``make handoff`` and
``make integration-test`` passed. Its layouts are those of run 13, and the flow's final stage now
reads the same worst setup and hold as sign-off in both modes. ``release_1_0_1_run14.rst`` gives
the figures and the ``_run14`` files are excerpts of its reports.

Run 15 is release 1.1: one ``make -j2 signoff`` from a fresh clone of commit 341f258 with an
empty build folder built xte_tile and the release 1.0.1 top, applied the kernel resend ECO to that
routed top, and gave SIGNOFF PASS at xte_tile, xte_top and xte_top-resend (row "resend") with
``--record``. Its tile and base top are byte for byte those of run 14. The release runs gave SIGNOFF PASS at all three (28, 30 and 31 checks) on the same build.
``release_1_1.rst`` gives the ECO's figures and the ``_run15`` files are excerpts of its reports.

Run 16 is release 1.1 as released: the same command from a fresh clone of commit 54c0bb8, whose
testbench patch adds a check of the resend request's handoff against the start's. Its layouts are
byte for byte those of run 15 and its recorded figures the same; the mutants check now catches the
u_regs.resend_request mutant that survived run 15 (control mutants 95% at xte_top-resend). The
release runs gave SIGNOFF PASS at all three on the same build, and ``make handoff-resend`` and
``make resend-integration-test`` passed. The ``_run16`` files are excerpts of its reports.

Run 17 is the first build of release 1.2: one ``make -j2 signoff`` from a fresh clone of commit
e0b4944 with an empty build folder, with the top built on from its ECO stage at commit d8d9669.
It gave SIGNOFF PASS at xte_tile with ``--record`` and ``--release``, and SIGNOFF FAIL at xte_top
(equiv, rtl, gatesim, electrical, power, ir); ``release_1_2.rst`` gives the causes, which commits
ac2dbc8 and 7a7fb98 fix. Its figures were not written to ``signoff.csv``, and no excerpt of it
is kept.

Run 18 is release 1.2: one ``make -j2 signoff`` from a fresh clone of commit 7a7fb98 with an
empty build folder, which gave SIGNOFF PASS at xte_tile (27 checks) and xte_top (29 checks) with
``--record``; on the same build, the release runs of both levels gave SIGNOFF PASS (28 and 30 checks), ``make
integration-test`` passed, and ``make handoff`` wrote every view with every check passing but
the Liberty check of the top's views (one arc, 1.3 ps between modes). ``make signoff-sram-power``
failed as in run 12. Its tile is byte for byte run 17's. ``release_1_2.rst`` gives the figures
against release 1.1, and the ``_run18`` files are excerpts of its reports.

Run 19 is the working build of release 1.3 and of the stall ECO. Sign-off ran with ``--only`` of
the logic, timing, layout and deck groups at both levels, and passed. xte_top-stall's full run at
commit d403bd9 failed its design check (19 bench runs, where twelve are allowed) and its
electrical check (16 pins over the slew limit at SS, on three base QN nets that ran to the kernel
port's cluster). ``release_1_3.rst`` gives the fixes.

Run 20 is the first build of releases 1.3 and 1.3.1: one ``make -j3 signoff`` from a fresh
clone of commit fe422ee with an empty build folder, then the changed top's sign-off at 8cc007d on
the same build, the release runs of the tile and the top and ``make handoff``. The changed top's
sign-off ("stop") had passed eight checks and failed none when the session's end stopped it. The
``_run20`` files are excerpts of its reports.

Run 21 is releases 1.3 and 1.3.1 from one commit: ``make -j3 signoff`` from a fresh clone of
commit 643512e with an empty build folder gave SIGNOFF PASS at xte_tile, xte_top and
xte_top-stall (row "stall") with ``--record``, the release runs gave SIGNOFF PASS at xte_tile
and xte_top (xte_top-stall's had passed 26 checks (every one but mutants, drc, levels and goals) and failed none when the session's landing stopped it), and ``make handoff`` and ``make integration-test`` passed on the same build. Its final DEFs are
byte for byte run 20's. The ``_run21`` files are excerpts of its reports.

Run 22 is the first build of release 1.4: ``make -j2 signoff`` from a fresh clone of commit bc459c2 with an empty
build folder, with the top's recorded sign-off started by hand beside the tile's (same command,
its own output folder), then ``make handoff`` and ``make integration-test`` on the same build.
At xte_tile the recorded sign-off gave SIGNOFF PASS. At xte_top the recorded sign-off had not ended at landing. 15 checks had passed (lock, size, structure, design, equiv, placement, lvs, crossings, rtl, grid, power, electrical, parasitics, slack, corners) and none had failed. Every hand-off check and the integration test passed. No release run was started. The ``_run22`` files are excerpts of its reports.

Run 23 is the layouts of run 22 signed off again at commit 658c714, whose testbench compiles in
under a minute: ``make signoff-tile`` from a fresh clone of commit e3a1378, brought to 658c714
before its sign-off, with an empty build folder, and the top's recorded sign-off by hand beside
the tile's. Its final DEFs are byte for byte run 22's. xte_tile gave SIGNOFF PASS (27 checks) in
32 minutes. xte_top gave SIGNOFF FAIL: its gate-level runs of stalls,shift_entry failed with every
seed, and its levels check found no tile run that had judged the tile's GDS, because the tile's
run was still going. ``make handoff`` and its self-tests and the integration test passed on the
same build.

Run 24 is release 1.4: a fresh clone at commit 4cae3ab with an empty build folder, which built both
levels and ran the project's checks (``make tile-checks`` to ``top-clock-gap``), brought to commit
0dba161 (a testbench change only) before ``make signoff-tile``, then the top's recorded sign-off
after the tile's had passed, the release runs, ``make handoff`` and ``make integration-test``, all
on that build. Its final DEFs are byte for byte runs 22 and 23's. Both levels gave SIGNOFF PASS in
the recorded runs (27 and 29 checks) and the release runs (28 and 30), and every hand-off check, its
self-tests and the integration test passed. The ``_run24`` files are excerpts of its reports.
