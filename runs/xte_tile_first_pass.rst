Tile first routed pass
======================

The lane tile at TAPS = 11 (24,133 synthesized cells, 4,469 registers) was
taken from synthesis to GDS and its views with ``make tile``, on 4 threads, and
then through the whole sign-off. The flow took about 90 s from synthesis to
views, and the sign-off run took 39 minutes. Both ran on the RTL with the tile
drain fix.

Stages
------

Setup is read at SS and hold at FF. The synthesis slack is its own layout
estimate. Up to detailed routing the figures come from placement or
global-route estimates, the final row from the flow's own
extraction, and the last row from the sign-off run. Cells include taps and
leave out fill.

================== ========= ===== ======== ====== ========== ===== ======
Stage              Setup WNS TNS   Hold WNS Cells  Area (um2) Util  Time
================== ========= ===== ======== ====== ========== ===== ======
Synthesis          +1        n/a   n/a      24,133 3,080      n/a   6 s
Placement          +55.7     0     n/a      30,100 3,791      65%   9 s
Clock tree, repair +28.5     0     +19.9    32,542 3,990      68%   9 s
Global route       +6.6      0     +16.9    32,542 3,990      68%   16 s
Global repair      +30.5     0     +20.0    32,696 4,024      69%
Final, extracted   +39.4     0     +18.3    32,696 4,024      69%   4 s
Sign-off           +49.7     0     +17.3    31,699 3,995      68.5%
================== ========= ===== ======== ====== ========== ===== ======

Slacks are in ps. The route stage (16 s) covers global routing, its repair
and detailed routing. Global routing ended with no overflow on M2 to M6, and
detailed routing with 0 violations and 0 antenna violations (the kit has no
antenna rules). The GDS merge took 29 s and the three corner views 12 s.

Changes on the way
------------------

**scan_en in the flow mode.** The flow constraints timed scan_en at the
functional period with a 533 ps input delay, so placement built a tree to
reach 4,766 SE pins in 355 ps. scan_en only changes between shift and capture,
so in the flow mode it now gets 60% of the 5 ns shift period as input delay
and five functional cycles as a multicycle path. Scan-in and chain paths keep
the functional period, and hold repair still covers them. Measured on the same
TAPS = 12 netlist:

=============================== ======== =======
Placement                       Before   After
=============================== ======== =======
scan_en tree (buffers, invert.) 1,624    440
Placed cells                    33,239   32,054
Cell area (um2)                 4,091    4,028
Utilization                     65.0%    64.0%
Setup WNS, ideal clocks (ps)    +13.7    +47.2
=============================== ======== =======

The rest of the rise from the floorplan's 58% is the repair of the 24-load
fanout limit on every net (about 3,900 buffers) and not scan_en.

**Pin shapes.** The first detailed route left 512 markers on M4 (240 Rect
Only, 240 RightWayOnGridOnly, 32 Min Area), all at the left-edge pins,
because the pins were drawn 0.2 um tall across the horizontal M4 tracks. The
floorplan now orients each pin along its layer, and the route closed with 0.

**Global-route derating.** With the platform's 0.25 derating, global routing
ended 2 tracks over the derated capacity on M4 (with free tracks left). A
derating of 0.20 gave 0, and detailed routing was clean at both.

**Hold margin and port buffers.** A sign-off run of slack, clocks and
electrical on the first routed tile found 5 inputs (drain_req, feed_first,
feed_hold, feed_valid, rst_n) reaching logic with no buffer, and FF hold of
0.76 ps at feed_res[7] into res_in[7]. Placement now buffers every port, and
hold is repaired with 20 ps in hand instead of 10. Both changes went into one
rebuild, so their effects are not separated.

=========================== ============ ============
Routed tile                 10 ps, no    20 ps, port
                            port buffers buffers
=========================== ============ ============
FF hold, flow extraction    +5.4 ps      +18.3 ps
FF hold, sign-off           +0.76 ps     +17.3 ps
Cells (without fill)        31,431       32,696
Utilization                 67%          69%
=========================== ============ ============

Sign-off
--------

The verdict is SIGNOFF FAIL, with 25 checks passed and two failing.

``gatesim`` failed all 22 runs (11 tests on the synthesized and on the final
netlist, each from three random start states and from all ones). Every run
stops at time 0 on the capture SRAM ownership assertion at ``xte_top.sv:578``.
That assertion is held off by ``disable iff (core_rst_n !== 1'b1)``, which
does not hold it off when the two-state simulation starts the reset
synchronizer's output at 1 and capture_active and the read strobes at random
values. The cause is in the top's RTL assertions, not in the tile netlist. The
assertion needs a qualifier that is set only once the core reset has been
seen. The RTL testbench (``bench``) passes, because it starts from unknown
values.

``record`` is an error because ``runs/signoff.csv`` has no row for xte_tile.
It is written by a run with ``--record`` once the tile passes.

Slack, clocks, electrical rules, routing, DRC, LVS, IR drop (0.07%), power
(9.43 mW at TT), equivalence, crossings, mutants and coverage passed. The
excerpts are in ``xte_tile_signoff.txt``.

Not checked
-----------

The top has not been rebuilt on the routed tile views, so flat timing across
the two levels and the 4 to 6 ps by which hold inside a block reads worse there
were not measured. The DRC deck ran on 36 of the die's 64 windows. The
equivalence check compares the netlist with scan_en held at 0, and 152 of
13,472 compare points rest on random simulation. Two control mutants survived
(rst_n stuck at 1 in the drain). Scan chains were not shifted in simulation.
