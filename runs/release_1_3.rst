Releases 1.3 and 1.3.1 (runs 19 to 21)
======================================

Release 1.3 is a full-layer revision of both levels that adds spare-cell clusters and leaves the
function as it is. Release 1.3.1 is a metal-only ECO on the routed 1.3 top that adds STATUS[4]
stream_stalled with those spares. Both are built from commit 643512e by one ``make -j3 signoff``
from a fresh clone with an empty build folder (run 21). Run 19 is the working build on which the
ECO was first signed off, and whose failures changed the commit. Run 20 built both releases from
a fresh clone of fe422ee, but the changed top's sign-off ran at a later commit and did not end.

What was run
------------

Run 21 is one build, from a fresh clone of commit 643512e with an empty build folder:

- ``make -j3 signoff`` (with ``--record``): SIGNOFF PASS xte_tile (27 checks), SIGNOFF PASS
  xte_top (29 checks) and SIGNOFF PASS xte_top-stall (30 checks), with the project's checks on
  the way (floorplan, spares, fanout, SLVT, scan shift, reset X check, flat timing, clock balance,
  at both levels and on the changed top) and the IR share check of both tops.
- The release runs, by the three goals of ``make signoff-release`` (``signoff-release-tile``,
  ``-top`` and ``-stall``), each started once its level's recorded run had ended, but
  xte_top-stall's 8 minutes before its recorded run wrote ``signoff.csv`` (at the end of the
  run, with four figures that the file lacked; the others unchanged). SIGNOFF PASS xte_tile (28
  checks) and xte_top (30 checks); xte_top-stall's release run had passed 26 checks (every one but mutants, drc, levels and goals) and failed none when the session's landing stopped it; it gives no verdict.
- ``make handoff``: every view of both levels (``build/handoff``) and of the tile and the changed
  top (``build/handoff_stall``) written, and every check passed: Liberty, outline, parasitics and
  the standalone constraints in both modes at each corner, 16 checks a set.
- ``make integration-test``, ``make handoff-liberty-selftest`` and ``make handoff-sdc-selftest``
  passed.
- ``make cell-classes``, ``make power-groups`` and ``make stall-figures``, whose reports equal run
  20's. The spare pictures were drawn again from run 21's layouts with the script of commit
  506c118, which also draws the placed cells that the DEF marks as from timing repair.

``.ci/run`` on a clean clone of commit 506c118 with an empty HOME passed 9 of 9 steps in 21
minutes.

The final DEFs of the tile, the top and the changed top are byte for byte those of run 20, and
so are the cell class and power group reports and the sign-off figures of the tile and the top.
The ``_run21`` files are excerpts of the sign-off reports (``scripts/signoff_excerpt.py``), and
``signoff.csv`` holds the figures that the three recorded runs wrote.

Run 20 was the first build from a fresh clone, at commit fe422ee. It gave SIGNOFF PASS at
xte_tile and xte_top with ``--record`` and the tile's release run, and ``make handoff`` passed with
``scripts/check_spef.py`` of commit 69a7aec, which sets the spare gates' open outputs aside (the
first hand-off failed on 619 unannotated drivers at the top). Its xte_top-stall run stopped at
once, because the goal did not build the patched copy and its synthesis that sign-off reads;
commit 8cc007d adds them to the goal's prerequisites. The top's release run passed at 8cc007d on
the same build, and the changed top's sign-off there passed lock, size, structure, design, equiv,
frozen, crossings and lvs before the session ended and stopped it.

Run 19 is the working build: sign-off with ``--only`` of the logic, timing, layout and deck groups
at both levels (all passed) and a full run of xte_top-stall at commit d403bd9, which failed on
two checks. Its bench named 19 runs, where sign-off allows twelve, so each stall test now runs in
the entry of an existing run after it (``+test=regs,stall_address_map``). Its electrical check
failed as told under the ECO below. Flat timing then stopped on the spares' open outputs
(1,923 unannotated drivers against a limit of 200), which commit fe422ee sets aside by name.

Spare cells
-----------

A cluster holds two SDFHx1, two INVx1, two NAND2xp5, two NOR2xp33, an AOI21xp5, an AOI22xp5, an
AO22x1 and a BUFx4, all RVT, with a TIEHIx1 and a TIELOx1 (14 cells). The kit has no 2:1 mux, so the
cluster's mux is the AO22, which takes one of the inverters on its select. ``flow/spare_cells.tcl``
inserts the clusters after the spread placement that the scan stitch uses, legalizes them and locks
them, so the timing-driven placement works round them. The stitch then takes the spare flops into
the chains like every other flop, with SE on scan_en and D on the cluster's tie-low net. The gates
and ties are dont_touch, so no repair touches them.

The tile takes a 4 x 4 grid over its core, 16 clusters at a pitch of 19.1 um. The top bins its own
cells in squares of 28 um and puts a cluster at the centre of gravity of every bin with 8 cells or
more. Bins of 30 um with 10 cells, the first trial, gave 54 clusters but left the hub's feed
registers beside the tiles' pins 51 and 67 um from the next cluster. Bins of 25 um with 5 cells
gave 81 clusters. The 28 um bins give 58:

============================================ ================= ==================
Figure                                       xte_tile          xte_top
============================================ ================= ==================
clusters (minimum)                           16 (16)           58 (30)
spare cells                                  224               812
spare flops, clk / aclk                      32 / 0            110 / 6
nearest neighbour, worst (limit)             19.3 um (25)      34.5 um (45)
own cells' distance to a cluster, worst      19.1 um (25)      41.1 um (45)
clusters serving each region                 n/a               registers 7, hub 49, kernel 11,
                                                               capture 10, feeder and drain 34
============================================ ================= ==================

The floorplan and scan check reads these on each routed level (``make checks``), and
``make spares-selftest`` shows it failing on a cluster without its gates, a cluster moved 100 um,
pins on the wrong tie and the top without clusters in its register region. The pictures
``xte_tile_spares.png`` and ``xte_top_spares.png`` mark the spares in red.

The ECO of release 1.3.1
------------------------

``make stall-eco`` runs ``flow/xte_top/stall_eco.tcl`` on the routed 1.3 top with the connection
list ``eco/stall_spares.tcl``. The list finds the base signals by register name, and each spare as
the nearest free spare of its kind to the signal it serves. The RTL gives::

    stream_stalled <= rst_n & (valid_seen & ~ready_seen | stream_stalled & ~start_accepted)
    status_stalled <= stream_stalled
    s_axi_rdata[4] <= old D | STATUS read select & status_stalled

In the first version (run 19) every gate sat in the kernel port's cluster, and the QN nets of
start_request, start_seen and running ran up to 166 um to it. Sign-off's electrical check failed on
16 pins at SS (spare_40_nor2_0/A 352.8 ps against 160), the case of review finding S3. The list
now builds the accepted start beside its registers and carries it on spare BUFx4s:

=========================== ==================================== ===================================
Cluster                     Spares                               Logic
=========================== ==================================== ===================================
spare_23, by start_seen     inv_1, nor2_0, buf_0                 request = start_request and not
                                                                 start_seen, carried
spare_28, by running        nand2_0, inv_1, buf_0                accepted = request and not running,
                                                                 carried
spare_40, by valid_seen     flop_1 (clk), inv_1, nor2_1,         the flag and its next state, and the
                            aoi21_0, mux_0, buf_0                buffer into the crossing
spare_21, by s_axi_rdata[4] flop_0 (aclk)                        status_stalled, stored inverted
spare_22, by s_axi_rdata[4] mux_0                                the AO22: old bit or select and
                                                                 status_stalled
=========================== ==================================== ===================================

The picture ``xte_top_stall.png`` (drawn from run 21's layout by ``scripts/spare_picture.py``
with the arguments of its rule in ``make record-pictures``, at commit 506c118) marks the
14 spares used in green and the wires of the 12 new and 19 rerouted nets in orange over the
other spares in red.

That is 2 flops and 12 gates from 5 clusters, against the plan's 6 to 8 gates from 2. The core reset
is tapped on the repeater net2074 19.4 um from its spare, and the read select on net3202, an HB1
3.6 um away. The crossing from spare_40_flop_1 to spare_21_flop_0 reads +12.0 ps of hold at FF with
minimum RC on the global routes, so no spare delay was needed.

Cells by class
--------------

``make cell-classes`` on run 21 (the same counts as run 20) against run 18 (release 1.2). Spares are
counted apart from the placed cells and from every class.

======================================= ======== ======== ======== ========
Class                                   Tile 1.2 Tile 1.3 Top 1.2  Top 1.3
======================================= ======== ======== ======== ========
everything else, as synthesized         16,100   15,780   6,041    6,217
resized cells                           7,174    7,451    2,444    2,286
RTL fanout copies                       657      657      273      273
design-rule buffers                     1,088    1,039    2,691    2,496
timing-repair buffers                   1,798    1,845    2,074    2,998
gates rebuilt by repair                 205      246      253      168
hold buffers                            383      390      1,607    1,196
clock tree                              401      367      413      320
port buffers                            243      243      416      417
scan_en tree                            236      238      259      252
tie cells                               1        1        203      203
placed cells                            28,286   28,257   16,674   16,826
spare cells (clusters)                  none     224 (16) none     812 (58)
======================================= ======== ======== ======== ========

The synthesized top counts 8,917 cells in runs 20 and 21 against 8,944 in run 18 on the same
RTL, constraints and synthesis script. The top's synthesis also reads the tile's slow Liberty
view and ``flow/xte_top/settings.tcl`` (its input list in ``build/xte_top/synth/inputs.md5``),
and both changed in release 1.3: the view comes from the new tile layout, and the settings gained
the spares' bins. Which of the two moved the mapping was not tried. The tile's synthesis is the
same (24,133).

Hold buffers by the path that they pad:

=================== ======== ======== ======== ========
Path                Tile 1.2 Tile 1.3 Top 1.2  Top 1.3
=================== ======== ======== ======== ========
input ports         258      288      881      675
SRAM data pins      0        0        54       1
scan inputs (SI)    83       75       46       32
other paths         42       27       626      488
all                 383      390      1,607    1,196
=================== ======== ======== ======== ========

At the top the SRAM hold buffers fell from 54 to 1 and the route stage's from 614 to 355. The
spares moved the logic by their footprint, and these counts have swung by hundreds between builds
before (release 1.2's record), so no cause is claimed for the fall.

Timing
------

Sign-off of run 21 at all three designs (xte_top-stall for release 1.3.1), setup at SS and hold at
FF in ps; maximum and minimum RC from the ECO stage (for release 1.3.1 its own stage,
``flow/xte_top/stall_eco.tcl``), flat timing from ``make flat-timing`` and ``make
stall-flat-timing``, and the handoff paths from ``make top-clock-gap`` and ``make
stall-clock-gap``, all in run 21.

===================================== ========= ========= ========= ========= ==============
Figure                                Tile 1.2  Tile 1.3  Top 1.2   Top 1.3   Top 1.3.1
===================================== ========= ========= ========= ========= ==============
func setup, SS                        +35.3     +30.0     +30.1     +26.1     +26.0
func hold, FF                         +10.5     +11.0     +12.9     +13.1     +8.5
shift setup, SS                       +1,716.9  +1,729.9  +2,432.5  +2,455.9  +2,455.9
func setup, SS, maximum RC            +27.3     +22.3     +20.3     +18.1     +18.1
func hold, FF, minimum RC             +10.3     +11.0     +11.1     +12.8     +6.2
flat timing, setup / hold             n/a       n/a       +32.3     +18.1     +18.8 / +8.5
                                                          / +10.5   / +11.0
handoff paths, worst of 3 corners     n/a       n/a       47.9      32.4      8.3
===================================== ========= ========= ========= ========= ==============

The top's worst setup path is still kern_ready into u_kernel.kern_data at SS. Release 1.3.1's worst
hold is the new crossing from spare_40_flop_1 (clk) to spare_21_flop_0 (aclk): +12.0 ps at FF with
minimum RC on the global routes, +8.5 ps routed with nominal RC and +6.2 ps with minimum RC, and
8.3 ps at FF in make stall-clock-gap. The global routes read it 5.8 ps too well.

Power
-----

Sign-off's power at TT on the workload, by ``make power-groups``, in mW:

=========================== ========= ========= ========= =========
Group                       Tile 1.2  Tile 1.3  Top 1.2   Top 1.3
=========================== ========= ========= ========= =========
clock tree                  2.103     2.062     3.002     2.939
registers                   4.964     4.974     4.767     4.721
logic                       1.284     1.291     0.728     0.682
hold buffers                0.020     0.018     0.110     0.082
design-rule buffers         0.622     0.602     1.186     1.105
timing-repair buffers       0.275     0.303     0.946     1.113
spare cells                 none      0.044     none      0.154
own cells                   9.311     9.334     10.793    10.854
SRAMs                       n/a       n/a       22.193    22.177
tiles                       n/a       n/a       74.490    74.672
level total                 9.311     9.334     107.477   107.702
=========================== ========= ========= ========= =========

The spares draw 0.044 mW in a tile and 0.154 mW at the top, all of it in the spare flops' clock
pins, as the plan estimated (0.05 mW a tile).

Targets
-------

Every target of the specification holds at both levels of release 1.3 and at the changed top of
release 1.3.1 in run 21: SIGNOFF PASS at xte_tile, xte_top and xte_top-stall in the recorded runs
and at xte_tile and xte_top in the release runs (xte_top-stall's not ended), the project's checks, every hand-off check, the hand-off's RC corners, flat
timing, and setup and hold at zero or better in every mode and corner. The changed top added,
removed, moved and resized no cell (its goals), and its frozen check found the base layers,
ports, pins, pin order and outline of the rebuilt 1.3 top unchanged. Release 1.2's recovery
targets stay missed and stand in ``signoff/pending`` with run 21's figures: tile power 9.334 mW
(8.95), the top's own power 10.854 mW (9.9), the top's placed cells 16,826 (16,000) and its hold
buffers 1,196 (1,000). The tile's 28,257 placed cells and 390 hold buffers meet theirs.

Left open
---------

- The review's shared edge (a set and an accepted start at one edge) cannot be told at the ports:
  a design whose clear wins reads like one whose start is taken an edge later, so the
  stall_shared_edge run does not tell them apart (Seward-XTE testbench, Known weaknesses). The
  changed netlist's equivalence with the patched RTL covers the logic itself.
- The surviving mutants stay: tile 98 and 108 and top 97, for the reasons in the testbench's
  Known weaknesses. No run was added for them.
- The synthesized top counts 27 fewer cells than run 18 on the same RTL, after changes to two of
  its synthesis inputs (the tile's view and the top's settings); which one moved it was not tried.
- The stall ECO used 12 gates from 5 clusters, where the plan expected 6 to 8 from 2.
