TAPS trial synthesis
====================

The specification plans the tile at 24,000 cells with TAPS = 12, and lets TAPS
move within 8 to 16 to the value whose tile cell count comes nearest that
figure. The tile was synthesized once for each value, each from a copy of the
RTL whose package alone was changed, with the flow's own settings: the slow
corner (SS, 0.63 V, 100 C), RVT and LVT cells, every register kept as written,
and the tile constraints in their flow mode.

You can repeat the trial with ``make tile-taps``. It writes each copy and its
netlist under ``build/xte_tile/taps/<TAPS>/`` and prints the counts.

Results
-------

Cells are all cells of the synthesized netlist, registers included, before the
scan swap and placement. Slack is the synthesis estimate at 888.9 ps.

===== ====== ========= ============ =============== =========
TAPS  Cells  Registers Area (um2)   Against 24,000  Slack (ps)
===== ====== ========= ============ =============== =========
8     19,181 3,603     2,460.6      -20.1%          +4
9     21,107 3,892     2,684.9      -12.1%          +1
10    22,887 4,180     2,903.0      -4.6%           +16
11    24,061 4,469     3,068.0      +0.3%           +1
12    26,355 4,757     3,302.6      +9.8%           +9
13    27,329 5,046     3,487.1      +13.9%          +5
14    29,238 5,334     3,695.4      +21.8%          +3
15    30,013 5,622     3,882.5      +25.1%          +5
16    30,764 5,911     4,053.1      +28.2%          0
===== ====== ========= ============ =============== =========

The count grows by about 1,450 cells and 290 registers for each tap. Most of
it is the four accumulators and four hold words of 24 bits that each tap adds
(192 flops), with their partial sums and select copies. No value needed SLVT
cells.

At TAPS = 11 synthesis reported 24,061 cells, 4,469 of them registers, and an
area of 3,068.0 um2, with the 889 ps clock met by 1 ps.

Decision
--------

TAPS = 11 comes nearest 24,000 cells (61 cells over). TAPS = 12, the planned
value, is 2,355 cells over. At 11 every tile drains 11 words a pass and the
kernel set has 176 words, so the snapshot budget only gains from the change.

TAPS = 11 was taken in the package at commit 182ce1b, with the reference
model's cases generated again at that value. The testbench passed all 11 runs
on the RTL at that commit (workload, backpressure, stalls, framing, extremes,
regs, core_reset, axi_reset, reset_min, handoff and cases). The workload run
printed::

    FIGURE snapshot_cycles 884
    FIGURE stream_cycles 176

Not checked
-----------

The trial covers synthesis only, and no value other than 12 was placed in it.
The figures of the first placement in Seward-XTE specification, Floorplan
(tile 81.432 x 81.540 um), belong to TAPS = 12 and change with the smaller
tile. The counts belong to the tile RTL as it stood at the trial, and they
move when the RTL changes. Run ``make tile-taps`` again before the value is
frozen.
