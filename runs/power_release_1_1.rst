Power and hold buffers of release 1.1
=====================================

Release 1.1 is commit 54c0bb8, built and signed off as run 16. Its tile is xte_tile, and its top is
the release 1.0.1 top with the kernel resend added as a functional ECO (xte_top-resend). This record
breaks the power that sign-off found for both levels into groups of cells, and counts the hold
buffers by the path that they pad, so that the next release starts from known figures.

Source
------

The power is sign-off's per-instance table at TT, mode func, on the workload run (3,757.8 ns with
clk at 0.889 ns and aclk at 1.778 ns), from run 16's build. The activity comes from a run without
cell delays, so glitch power is left out. Every placed cell was classed by ``cell_classes.tcl`` on
run 16's DEFs: the tile's final DEF against the tile's stages, and the changed top's final DEF
against the base top's stages with the ECO's synthesis. ``power_groups.py`` then joined the class
of each cell with its row of the power table.

The groups are built from the classes as follows:

======================= =================================================================
Group                   Cells
======================= =================================================================
clock tree              clock buffers and inverters (clkbuf, aclk and sram_clock buffers)
clock gates             the RTL's ICG cells
registers               flops and scan flops, resized or not, and the RTL fanout copies
logic                   other synthesized and resized cells, gates rebuilt by repair, ties
hold, design-rule,      the buffer classes of the cell count
scan_en, port and
timing-repair buffers
ECO cells               the ECO's 8 registers and 99 copied gates (top only)
SRAMs, tiles            the macros of the top
======================= =================================================================

Taps, fill and decap have no power in the tables and are left out below. At both levels the groups
sum to the table's total, and the totals agree with sign-off's figures to 0.1 uW. Sign-off's clock
power equals the clock tree and clock gates (2.2659 mW at the tile, 2.5026 mW at the top), and its
sequential power at the tile equals the registers (4.7084 mW).

Power by group
--------------

Tile (xte_tile), in mW:

======================= ======== ========= ========= ========= ======== ======
Group                   Cells    Internal  Switching Leakage   Total    Share
======================= ======== ========= ========= ========= ======== ======
clock tree              389      0.9314    1.3202    0.0001    2.2517   23.9%
clock gates             9        0.0093    0.0048    0.0000    0.0142   0.2%
registers               4,469    4.4669    0.2396    0.0020    4.7084   49.9%
logic                   19,587   0.4116    0.7767    0.0055    1.1938   12.7%
hold buffers            2,076    0.0369    0.0270    0.0001    0.0639   0.7%
design-rule buffers     3,974    0.2526    0.7937    0.0014    1.0478   11.1%
scan_en buffers         503      0.0000    0.0000    0.0001    0.0001   0.0%
port buffers            239      0.0085    0.0205    0.0000    0.0290   0.3%
timing-repair buffers   453      0.0291    0.0891    0.0002    0.1184   1.3%
tile                    31,699   6.1463    3.2716    0.0094    9.4273   100%
======================= ======== ========= ========= ========= ======== ======

Top (xte_top-resend), in mW:

======================= ======== ========= ========= ========= ======== ======
Group                   Cells    Internal  Switching Leakage   Total    Share
======================= ======== ========= ========= ========= ======== ======
clock tree              253      0.8959    1.5897    0.0005    2.4861   2.3%
clock gates             4        0.0089    0.0075    0.0000    0.0165   0.0%
registers               3,347    4.5469    0.2755    0.0011    4.8235   4.5%
logic                   5,736    0.1486    0.4525    0.0009    0.6019   0.6%
hold buffers            1,802    0.0542    0.0329    0.0001    0.0872   0.1%
design-rule buffers     7,233    0.7716    1.4837    0.0026    2.2580   2.1%
scan_en buffers         522      0.0000    0.0000    0.0003    0.0003   0.0%
port buffers            410      0.0194    0.0351    0.0001    0.0545   0.1%
timing-repair buffers   416      0.0419    0.0875    0.0002    0.1297   0.1%
ECO cells               107      0.0096    0.0008    0.0000    0.0104   0.0%
own cells               19,830   6.4970    3.9653    0.0058    10.4681  9.7%
SRAMs                   7        21.1820   0.1105    0.9023    22.1949  20.5%
tiles                   8        49.1704   26.1730   0.0752    75.4186  69.8%
top                     19,845   76.8494   30.2488   0.9832    108.0815 100%
======================= ======== ========= ========= ========= ======== ======

Note that the top's power table lists the eight tiles as macros with no power. Sign-off counts each
tile with the 9.427 mW of the tile's own run, so the tiles line is 8 x 9.4273 mW, split by the
tile's own components. The table itself sums to 32.6629 mW. Every SRAM draws 3.026 mW of internal
power almost regardless of its activity, as its Liberty model gives it.

The top's own cells draw 10.468 mW. The base top of release 1.0.1, counted the same way from the
same build, draws 10.449 mW, so the ECO added 0.019 mW (0.010 mW in its own cells, the rest in its
hold and design-rule buffers and the changed activity).

Hold buffers by path
--------------------

Each hold buffer is followed through added buffers and inverters to the endpoints that it pads, and
is counted in the first group that fits:

#. input ports, when an input port feeds it through added buffers alone
#. SRAM data pins (``wd_in``)
#. scan inputs (SI)
#. other paths

============================ ======= ========== ======= ======= ======= ==========
Path                         Tile    Tile (uW)  Top     ECO     Top     Top (uW)
                                                base            total
============================ ======= ========== ======= ======= ======= ==========
input ports                  193     11.1       1,085   1       1,086   62.6
SRAM data pins               0       0.0        40      0       40      1.6
scan inputs (SI)             1,855   51.4       160     23      183     14.6
other paths                  28      1.5        485     8       493     8.3
all hold buffers             2,076   63.9       1,770   32      1,802   87.2
============================ ======= ========== ======= ======= ======= ==========

At the top, 48 hold buffers stand in front of SRAM pins, and 8 of them pad address or chip-enable
pins (7 ``addr_in``, 1 ``ce_in``), so they count in other paths. The top's other paths are mostly
flop D inputs (336) and logic inputs (139). At the tile, 23 of the scan input buffers also pad a
logic input.

The other buffers that the next release is judged on:

====================== ======= ======================================== ======= =========================================
Buffers                Tile    Tile origin                              Top     Top origin
====================== ======= ======================================== ======= =========================================
scan_en tree           503     335 at placement, 168 at the clock tree  522     305 at placement, 217 at routing
design-rule buffers    3,974   3,955 rebuffer at placement, 19 slew     7,233   7,174 slew, 52 max length, 7 wire
====================== ======= ======================================== ======= =========================================

Where recovery pays
-------------------

The next release aims at a tile of at most 8.95 mW, top own cells of at most 9.9 mW, at most 600
hold buffers in the tile and at most 1,000 at the top.

The power targets cannot be reached by removing hold and scan_en buffers. The scan_en tree draws
only leakage (0.1 uW at the tile, 0.3 uW at the top), because scan_en stays low through the
functional workload. The hold buffers are small and sit on nets that switch little: 0.0639 mW for
all 2,076 in the tile (31 nW each) and 0.0872 mW at the top. The tile must shed 0.477 mW to reach
8.95 mW, and removing every hold and scan_en buffer gives 0.064 mW of it (13%), leaving the tile at
9.363 mW. The top's own cells must shed 0.568 mW, and the same removal gives 0.088 mW (15%). These
are upper bounds, because the nets that the buffers drive keep most of their switching when a buffer
goes.

The power sits in the clock and the registers. In the tile, the clock tree and the registers draw
6.97 mW (74%). Most of it is the internal power of the 4,469 registers (4.467 mW), which a flop
draws mainly at its clock pin, and the tile has only 9 clock gates. At the top they draw 7.33 mW of
the 10.47 mW. Among the buffers, the design-rule buffers carry the most: 1.048 mW in the tile (0.794
mW switching, a quarter of the tile's switching power) and 2.258 mW at the top (1.484 mW switching,
37% of the own cells' switching). A 5% cut therefore needs fewer or lighter design-rule buffers,
wider clock gating or lower clock power, not buffer removal on hold and scan paths. At the top, each
tile's cut counts eight times: the 0.477 mW of the tile target saves 3.8 mW of the 108.1 mW.

The hold buffer counts are a separate matter and can be met without a power gain. The tile must
drop 1,476 of its 2,076, and only the scan inputs hold that many (1,855, added at the tile's 20 ps
hold margin). The top must drop 802 of its 1,802, and only the input ports hold that many (1,086,
nearly all in front of the snapshot registers behind snap_data, as found under Placed cells by
class in Run 12, the build for release 1.0.1). Meeting both saves at most 0.051 mW in the tile and
0.063 mW in the top's own cells.

The planning figures of the next release agree with these tables for the tile (9.43 mW), the top
(108 mW), the tiles (75.4 mW), the SRAMs (22.2 mW) and the hold buffers (2,076, and 1,770 plus the
ECO's 32). The top's own cells are 10.47 mW at release 1.1, not 10.4 mW. The base top's 10.45 mW
is the nearer figure, and the 9.9 mW target is 5.4% below release 1.1.

What was run
------------

The cell count was run on run 16's build with the new cell listing, once for the tile and once for
the changed top (``-def`` and ``-eco`` of xte_top_resend against the base top's stages), and its
class tables match those of the unchanged script on the same DEFs line for line. The power groups
were summed for both tables, with ``--tile-power`` and the sign-off report at the top. A cell list
with one hold buffer dropped was refused as it must be::

    FAIL: 1 instance of the power table without a class, such as hold10000 (HB1xp67_ASAP7_75t_R)
    power groups: FAIL

The reports, cell lists and logs of these runs are in ``/var/cache/seward-xte/power11``.
``make power-groups`` was run with ``BUILD`` set to a folder of links to run 16's files, so that it
counted the base top (the ``xte_top`` sign-off table), with make told not to remake the final DEFs.
The script self-tests passed (32 cases), and the cell count still refuses a layout with a cell that
no rule names.

You can repeat the breakdown on a current build with ``make power-groups`` once both levels are
signed off. It writes ``power_groups.rpt`` in each level's build folder, and it stops if a power
table or a class is missing.

Nothing was laid out or signed off again, and no power was computed beyond sign-off's table. No
other corner, mode or workload was looked at, and glitch power stays out. The savings above are
bounds from the table, not trials. The SRAM power is only what its Liberty model states.
