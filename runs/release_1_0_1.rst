Run 12, the build for release 1.0.1
===================================

Run 12 is one ``make -j2 signoff`` from a fresh clone of commit 61f6eeb with an empty build folder,
each layout session on 4 threads. It built both levels from RTL to GDS with the ECO stage, ran
the project's own checks, which all passed, and recorded both levels' sign-off with ``--record``.
xte_tile gave SIGNOFF PASS (27 checks). xte_top gave SIGNOFF FAIL: 28 checks passed and drc
failed on two markers of rule V0.M1.AUX.3 (below), so release 1.0.1 was not made and the top's
release run was not started.

Commits d229109 and 636aee0 came after the recorded run: the first scales the resistance of the
RC-corner parasitics too (the open extractor ends each resistor line with a space, which the
scaling pattern did not allow), and the second adds the SRAM-power run of the static drop. The
same build was then brought to commit 636aee0, where make ran the ECO and final stages of both
levels again, which wrote byte-identical databases and DEFs (checked by md5), and then the tile's
release run, ``make handoff``, ``make integration-test``, ``make cell-classes`` and
``make signoff-sram-power``. The RTL, the constraints and the outline are those of release 1.0.
Setup is read at SS and hold at FF, in ps.

DRC at the top
--------------

::

  FAIL  drc          3 of 4 items passed, 3231 s
        fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
        perpendicular to the M1 length' at (146.20, 214.51) in xte_top, (150.96, 36.05) in xte_top;
        stock blocks have none
        note: the deck ran on 274 of the die's 1369 windows; --seed draws others

At both places the router joined a cell's M1 pin with two short M1 stubs of one net that overlap
lengthwise (nets _08225_ at AO21x1 _14668_ and _06130_ near OAI22xp33 _11837_), so the M1 around
the cell's V0 is wider than the cut on one side. The top routes signals from M1, the tile from
M2. A count of such overlapping stub pairs gives 33 nets in this layout and 26 in release 1.0's,
where the deck's sampled windows held none of them, and none in the tile, which has no signal
wire on M1. The fix is to route the top's signals from M2 as well. A trial with that setting
stopped in the clock tree stage, where the aclk trunk copy met an inverter in the clk trunk
(``insert_buffer`` takes buffers only), so it needs that stage to copy inverters as inverter
pairs or to keep the trunk to buffers; it was not finished in this run.

The top routed from M2 (commit dc4fc8c)
---------------------------------------

Commit dc4fc8c gives the route and ECO stages a signal layer range of their own, and the top
routes its signals from M2; placement and the clock tree keep M1 in their range, so they built the
same placement and tree. This layout was built in the working build, not in a fresh clone, and
timed and checked there:

=================================== ============ ============
Figure                              Run 12       dc4fc8c
=================================== ============ ============
signal wires on M1                  9,132 nets   none
overlapping M1 stub pairs           33           0
router markers                      0            0
sign-off drc and routing            FAIL (2)     PASS
func setup, SS (final stage)        +72.8        +41.2
func hold, FF (final stage)         +10.3        +10.4
shift setup                         +2,361.1     +2,385.4
shift hold                          +11.7        +11.9
func setup, SS, maximum RC (ECO)    +61.3        +33.8
func hold, FF, minimum RC (ECO)     +10.0        +10.6
flat timing, SS func setup WNS      +49.7        +36.1
flat timing, FF func hold           +10.1        +8.9
flat timing, FF shift hold          +9.0         +7.8
smallest handoff slack              45.6         44.8
=================================== ============ ============

The project's checks of the top (floorplan, SLVT, scan shift, reset X check, flat timing, clock
balance) pass on it. Its whole sign-off, with ``--record``, ran in the working build:
SIGNOFF PASS (29 checks, recorded with ``--record``; func setup +41.2 ps at SS, hold +10.4 ps at FF, shift setup +2,382.6 ps, IR drop 0.75%, 19,678 placed cells), where the final stage reads +41.2, +10.4 and +2,385.4 ps, so shift setup lies 2.8 ps from sign-off's, over the 2 ps asked (``runs/xte_top_signoff_dc4fc8c.txt``). Neither release run nor the hand-off has run on it.

Flow against sign-off
---------------------

The flow read the top +17.3 ps at its final stage where sign-off read +9.8 ps on another path.
Three causes, each measured on the release 1.0 layouts:

- The final stage timed the flow mode only, with scan_en free, not sign-off's func and shift.
- The router's extraction reads 7 to 11% more wire capacitance than the open extractor that
  sign-off runs with the same rules (mean ratio 1.110 on the tile's nets, 1.065 on the top's).
- The router's timer takes other reference registers for the port budgets than the open timer
  (it clocks the registers behind a clock gate whose test enable is held). With SS and FF loaded
  together the reference also suits both corners at once, where sign-off takes each corner's own.
  On the layout of this release the top's scan_out[30] path read +36.8 ps in the router, one
  corner a session, and +74.1 ps at sign-off.

The ECO and final stages now extract the DEF with the open extractor, and time func and shift in
sessions of the open timer, one mode and corner each (constraints read a second time add to the
first, so one session reads one mode). The ECO stage repairs in the router against the
constraints that those sessions wrote, which name sign-off's reference registers.

===================== ================ ================ ================ ================
Figure                Tile flow        Tile sign-off    Top flow         Top sign-off
===================== ================ ================ ================ ================
func setup, SS        +49.7            +49.7            +72.8            +72.8
func hold, FF         +17.3            +17.3            +10.3            +10.3
shift setup, SS       +1,746.4         +1,744.7         +2,361.1         +2,363.0
shift hold, FF        +16.7            +17.3            +11.7            +10.3
===================== ================ ================ ================ ================

The flow figures are those of the ECO stage and of the final stage (``final/timing.txt``), which
agree. The largest difference is the top's shift setup, 1.9 ps.

Scan input into u_tile_6
------------------------

At release 1.0 the top's worst setup at sign-off was scan_in[25] into u_tile_6/scan_in[1]
(+9.8 ps at SS). The pin lies at x = 97.7 um on the bottom edge, right below the channel at
x = 90 um that leads up to u_tile_6 in slot (0,3), so the route is 280 um long and nearly
straight; no pin order along the bottom edge shortens it. The path at SS, read in the open timer:

=============================== ================= =================
Part                            Release 1.0       Release 1.0.1
=============================== ================= =================
port to tile pin                443 ps            302 ps
buffers on the route            15 + 1 hold cell  7
hold cell on the route          54 ps (HB1xp67)   none
setup slack at SS               +9.8              +159.7
hold slack at FF                +205.5            +153.8
=============================== ================= =================

In release 1.0 the route ran through 15 buffers 17 um apart, each stage about 25 to 30 ps of
buffer delay and almost no wire, and one hold cell of 54 ps at SS on a path with 205 ps of hold
slack at FF. The tile's own scan-in arc (+40.8 ps of setup against its clock pin) and the hold
padding were not the cause. Setup repair at placement had cut the route this finely because the
router's estimates priced every wire by the platform's single signal RC (32 ohm/um). With
estimates from the extraction rules (the top's ``estimate_from_rules``), placement leaves five
buffers on it, and the top holds about 1,250 fewer cells. The port budgets are the
specification's.

Shapes inside the outline
-------------------------

The top's core lay on the die outline, so the rails of the bottom and top rows, their via stacks
up to M5, the cells' own rails and the M9 straps and pins reached past the edges. The core is now
the L inset by 1.08 um, as the tile's. ``scripts/check_outline.py`` (in the hand-off checks)
reads every LEF pin and obstruction shape and every shape of the flattened GDS:

========= ========================================================= ==============================
Level     Release 1.0                                               Release 1.0.1
========= ========================================================= ==============================
xte_top   FAIL: LEF 210 shapes outside on 6 layers, worst 0.023 um  PASS
          past the bottom on M5; GDS 7,685 shapes on 16 layers,
          worst 0.057 um past the bottom (a VSS label)
xte_tile  PASS                                                      PASS
========= ========================================================= ==============================

Nothing reached past the left or right edge or the notch's inner edges in either release.

ECO stage and the hand-off corners
----------------------------------

The ECO stage closes func and shift setup at SS with maximum RC and hold at FF with minimum RC,
the nominal extraction scaled by 1.1 and 0.9 (``flow/rc_corners.tcl``, the hand-off's factors).
At this release nothing failed at either level, so it kept both routed databases:

=================================== ========== ========== ========== ==========
Check                               Tile       Tile       Top        Top
                                    nominal    RC corner  nominal    RC corner
=================================== ========== ========== ========== ==========
func setup WNS, SS                  +49.7      +42.7      +72.8      +61.3
func hold WNS, FF                   +17.3      +15.9      +10.3      +10.0
shift setup WNS, SS                 +1,746.4   +1,740.8   +2,361.1   +2,347.8
shift hold WNS, FF                  +16.7      +15.0      +11.7      +11.6
=================================== ========== ========== ========== ==========

At release 1.0 the top's func setup at SS with maximum RC was -2.9 ps on the scan input above;
the fix of that path gave the margin, and the stage had no real work. Its repair branch and its
routing retries were shown acting on scripted bad inputs instead (``eco_selftest.rst``): a cut
period and early feed inputs (setup -50.3 to -23.7 ps, hold -12.0 to +15.8 ps, 1,158 cells
changed, 2,933 nets routed again, failing exit on the setup left), and a register across the
die's edge, whose three pins without access the stage found, rerouted and then stopped on. The
retry had never matched before: the router stops with DRT-0073, not DRT-1231.

Placed cells by class
---------------------

``make cell-classes`` counts the placed cells of each routed level (taps, fill and decap left
out, the top's tiles and SRAMs as macros):

======================= ======== ====== ======== ======
Class                   Tile     Share  Top      Share
======================= ======== ====== ======== ======
clock tree              398      1.3%   257      1.3%
hold buffers            2,076    6.5%   1,824    9.3%
port buffers            239      0.8%   410      2.1%
scan_en tree            503      1.6%   538      2.7%
tie cells               1        0.0%   203      1.0%
design-rule buffers     3,974    12.5%  7,015    35.9%
timing-repair buffers   453      1.4%   399      2.0%
gates rebuilt by repair 725      2.3%   115      0.6%
RTL fanout copies       657      2.1%   273      1.4%
resized cells           6,241    19.7%  3,254    16.6%
everything else         16,432   51.8%  5,279    27.0%
placed cells            31,699          19,567
======================= ======== ====== ======== ======

Resized cells and fanout copies are synthesized cells, so the growth from 24,133 synthesized
cells to 31,699 placed in the tile is mostly buffers: 3,974 for slew and load at placement,
2,076 hold buffers and 503 in the scan_en tree. Three classes are larger than their cause needs:

- Tile hold buffers: 1,860 of them pad scan inputs (SI), where a chain runs flop to flop with no
  logic. They come from the tile's 20 ps hold margin; the clock tree stage alone adds 250 at a
  0 ps margin, 732 at 10 ps and 1,979 at 20 ps (trial runs of that stage). The tile's settings
  keep 20 ps because 10 ps left under 1 ps of hold at sign-off.
- Top hold buffers: 1,148 pad flops fed from input ports, nearly all the snapshot registers
  behind snap_data. The budgets count from the mean clk register arrival with a minimum of 0 ps,
  and u_capture's registers at the notch edge are clocked about 41 ps after it at FF, so each
  input needs about 56 ps of delay; the tree and route stages added three to four buffers each
  and left 40 ps more than needed (snap_data[17]: +40.4 ps of hold at FF).
- Top design-rule buffers: 3,084 at placement and 3,614 at the global-route repair, most on nets
  that run into or over the tiles, where repair sharpens the edges into the tile pins.
- The scan_en trees hold 503 and 538 buffers where a fanout of 24 would need about 200 and 150;
  the cause was not found.

The requirement's "about 205,000 placed cells" compares with the synthesized cells of all levels
(8 x 24,133 + 8,905 = 201,969; sign-off's all-levels count, without synthesized buffers and ties,
is 201,516). All levels place 8 x 31,699 + 19,567 = 273,159 cells.

Smaller findings
----------------

Port skew. At release 1.0 the top's port skew on clk at SS was 32.2 ps against 44.4 ps allowed,
set by u_hub.feed_res[1010], one of the 397 registers that sign-off finds on port paths, clocked
at 523.8 ps against their mean of 491.6 ps: the hub's feed registers stand beside the tiles, at
the far leaves of the tree from its root at clk on the bottom edge. At this release it is
19.7 ps, set by u_capture.input_data[1] at the notch edge (436.6 ps against 416.9 ps in the
probe of the same layout).

SRAM power in the static drop. Sign-off's macro power of the top, 97.6 mW at release 1.0, is the
eight tiles' own runs (8 x 9.4 mW) and the SRAMs' Liberty power, 3.16 to 3.20 mW each on the
workload (22.2 mW for seven), not 14 mW an SRAM. ``make signoff-sram-power`` ran the top's power
and drop checks with 1.67 mW added to each SRAM (4.84 mW an SRAM). The worst VDD node moved from
u_tile_2 to the SRAM of u_cap_res1, so ``scripts/ir_sram_power.py`` refused to read the drop at
1.5 mW off the line through the two runs, and the target failed. Static drop falls with every
current, so at 1.5 mW an SRAM it is at most the sign-off figure, 0.75% on VDD at u_tile_2 (VSS
0.62%); no closer figure was obtained.

Pictures. The flow draws them under ``build/`` and ``make record-pictures`` copies them into
``runs/``, so a clean build leaves the checkout clean.

Clock balance and flat timing
-----------------------------

``make top-clock-gap``: aclk less clk is +5.9, +13.0 and +16.3 ps at SS, TT and FF (release
1.0: -16.0, -1.5, +6.2), and the smallest handoff slack is 45.6 ps (clk to aclk hold at FF;
release 1.0: 30.6 ps). ``make flat-timing``: SS func setup +49.7 ps (inside a tile; +86.5 ps on
paths across a tile edge), FF func hold +10.1 ps and FF shift hold +9.0 ps.

Hand-off
--------

Every check of ``make handoff`` passes at both levels: the standalone constraints, now one file
per mode and corner, agree with the project's constraints at their own corner to 0.00 ps (every
clock group, port and endpoint, limit 1 ps), the Liberty views, the parasitics at maximum,
nominal and minimum RC, and the outline check. ``make handoff-sdc-selftest`` shows the constraints
check failing on a copy with one input budget moved by 2 ps (cfg_scale[0], setup change -2.00 ps).
``make integration-test`` passes.

In the clone of run 12, ``make handoff`` stopped four times with a failing exit at a
standalone-constraints step, each time right after the timer had written its file and while
sign-off runs went on beside it (the tile's release run, the SRAM-power run). The same command
run by hand exits 0. Make keeps what was built, so the fifth call went on from there and passed
with the results above; the cause was not found.

Not checked or open
-------------------

- xte_top fails sign-off on drc (two V0.M1.AUX.3 markers in the sampled windows, 33 candidate
  places in all); its release run was not made, so release 1.0.1 is not made.
- The recorded sign-off ran at commit 61f6eeb, and the tile's release run and the hand-off at
  636aee0, on the same layouts.
- The ECO stage does not place a cell again whose pins have no access; it reroutes their nets
  and stops.
- Maximum and minimum RC remain the project's assumption (nominal x 1.1 and x 0.9).
- The scan_en trees' size is not explained.
