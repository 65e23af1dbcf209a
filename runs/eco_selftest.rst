ECO stage self-tests on the routed tile
=======================================

The ECO stage (``flow/eco.tcl``) found nothing to repair in runs 10 and 11, so its repair branch
and its routing loop had never acted on this design. Both self-tests of ``tests/eco/`` ran at
commit df55d18 on the routed tile of release 1.0, one after the other, with four threads. The
stage script is the one of release 1.0, unchanged. Setup is read at SS and hold at FF, in ps.
The router's own lines from these runs are kept with the tools (``tools/``, the ECO self-test
excerpt).

Timing repair
-------------

``make eco-selftest`` gives the stage a copy of the routed tile under a copy of the tile's
constraints with two lines changed. The functional period is cut by 100 ps, from 888.9 to
788.9 ps, which takes setup from +39.4 to -60.6 ps on 523 endpoints. The feed inputs get a
minimum input delay of -30 ps instead of 0, which takes hold from +18.3 to -10.6 ps
(feed_res[94] into res_in[94]). The stage found both failures and repaired them with the
flow's margins:

============================ ========= =========
Check                        Before    After
============================ ========= =========
setup WNS at SS              -60.6     -33.3
setup TNS at SS              -17,571   -7,864
hold WNS at FF               -10.6     +18.7
slew, capacitance, fanout    0         0
router markers               0         0
antenna violations           0         0
============================ ========= =========

The TNS before is the repair's own reading as it began. The setup repair resized 411 cells (179 up, 21 down and 211 to another threshold voltage) and stopped at an estimated
-35.1 ps, with 418 endpoints still failing, because further steps gained less than they cost.
The hold repair inserted 586 buffers for 172 endpoints within the 20 ps hold margin, plus 7
during the setup repair. The stage counted 991 cells changed, legalized them with every other
cell locked (no cell moved), and routed 2,544 nets again, which the router closed with no
marker left. The worst path after the repair is u_drain.word[77] into u_drain.product_low[59]
at -33.3 ps, and the worst hold is feed_res[44] into res_in[44] at +18.7 ps. The stage then
stopped with "still fails on: setup" and a non-zero exit, wrote no checkpoint, and nothing
outside the self-test's folder changed. The run took 8 s.

Choice of the amounts
---------------------

The amounts were measured first, each trial on its own copy of the same tile:

========= ============================ ================ ================ ======= =====
Period    Hold change                  Setup            Hold             Cells   Nets
========= ============================ ================ ================ ======= =====
788.9     uncertainty 8 to 30 ps       -60.6 to -33.3   -3.7 to +2.5     5,952   12,173
838.9     uncertainty 8 to 40 ps       -10.6 to -11.9   -13.7 to +20.7   6,285   12,314
788.9     feed inputs' min delay -30   -60.6 to -33.3   -10.6 to +18.7   991     2,544
763.9     feed inputs' min delay -30   -85.6 to -60.0   -10.6 to +14.4   985     2,537
========= ============================ ================ ================ ======= =====

A raised hold uncertainty brings every register within the 20 ps hold margin, so the repair
inserted 5,510 buffers (10% more cell area) and left hold at only +2.5 ps. The early feed inputs
confine the hold repair to the paths from those ports. At 838.9 ps the setup repair reached
+10.0 ps on its estimate, but the repair was taken back because the full timing came out worse, and
the hold buffers then cost 1.3 ps of setup. The third row is the self-test, and rerunning it
gave the same figures.

Pins without access
-------------------

The stage's routing loop is meant to route the nets of a pin without access again when the
router stops on one, and to route the nets near the markers again when markers are left. Each
edit below was made on a copy of the routed tile and run through the unchanged stage:

====================================================== =========== ======================================
Edit of the routed copy                                Markers     What the stage did
====================================================== =========== ======================================
M2 obstruction over the pins of NOR2 cell _26174_      5 to 5      one routing pass, stopped on markers
M1 and M2 obstruction over the same pins               5 to 5      the same
M1 to M3 obstruction over the same pins                8 to 6      the same
M1 to M3 over the whole cell, its nets unrouted        5 to 5      the same
register hold_mark moved 0.648 um into free sites      29 to 0     cleared in one pass, passed
hold_mark placed on top of another flop                58 to 31    one routing pass, stopped on markers
_26174_ moved across the die's right edge, unrouted    none        stopped in the first marker count
hold_mark moved across the die's right edge            none        stopped in the first marker count
====================================================== =========== ======================================

Only a cell across the die's edge made the router stop on a pin without access, and it did so
already in the stage's first marker count (``flow/eco.tcl`` line 224, through the marker count
at line 14), which no catch guards, so the stage ended there. The last row is
``make eco-access-selftest``, which therefore fails. Where markers were left, the loop never
routed the nets near them again, because its pattern (line 170) expects spaces inside the
brackets of the marker boxes, which the router's report does not have.

Three faults keep the loop from acting, all in ``flow/eco.tcl``:

- line 197 waits for a different message number than the one the router gives for a pin
  without access (see the tools excerpt),
- lines 195 and 196 look for the pin names in the caught error text, which holds the message
  number alone, so the pins must be taken from the router's printed output (for example by
  ``utl::teeStringBegin`` and ``utl::teeStringEnd`` around the route),
- line 14 counts markers with a route that can stop on such a pin outside any catch, so a
  layout with one never reaches the loop.

A copy of the stage with these three changes and a pattern that allows no space inside the
brackets (not committed, since the stage is being reworked) acted as intended. On the M2
obstruction it routed 204, then 202 nets again, and markers fell from 5 to 3. On _26174_
across the edge it routed the pin's nets again three times and stopped with the router's error
on the fourth pass. On hold_mark across the edge, which the self-test uses, it routed the nets of
the three pins again, and the incremental global route then stopped on the pin outside its grid,
so ``make eco-access-selftest`` passes with that copy. Routing again cannot free a pin that
placement has shut in. A cell whose pins have no access would also have to be placed again, for
example by the same locked legalization that the repair branch uses.

Not checked
-----------

Only the tile was tested, and only the flow's timing mode at SS and FF. The check that nothing
outside the self-test's folder was written covers the working tree and the build folder, not
temporary files of the tools elsewhere. The verdict script reads the rows of the stage's table
by their labels, so a stage that renames them makes the self-test fail until the script follows.

After the stage was mended (commit 62edbfa)
--------------------------------------------

The stage now captures the router's log, takes the pins without access from it, counts them as
markers, reads marker boxes with or without inner spaces, times func and shift in sessions of
the open timer at nominal RC and at the hand-off's RC corners, and repairs each mode against the
constraints that those sessions resolved. Both self-tests were run again at commit 62edbfa on
the same routed tile, one after the other. The figures differ from those above because the
stage now reads sign-off's extraction and timer, not the router's.

``make eco-selftest`` passes. The stage repaired setup and hold in the func mode, counted 1,158
cells changed, legalized them with every other cell locked, and routed 2,933 nets again; the
incremental global route left an overflow of 80 on 1,746 nets and cleared it by routing the nets
around the congestion again, and the detailed route left no marker.

================================ ========= =========
Check                            Before    After
================================ ========= =========
func setup WNS, SS               -50.3     -23.7
func setup WNS, SS maximum RC    -56.7     -31.4
func hold WNS, FF                -12.0     +15.8
func hold WNS, FF minimum RC     -13.3     +14.4
shift setup WNS, SS              +1,746.4  +1,689.6
shift hold WNS, FF               -13.3     +14.9
shift hold WNS, FF minimum RC    -15.0     +12.6
router markers                   0         0
================================ ========= =========

The stage then stopped with "still fails on: setup" and a non-zero exit. The hold repair in the
func mode also closed shift hold, so the shift mode needed no repair of its own.

``make eco-access-selftest`` passes. The router's check found no access point for the three
pins of hold_mark across the die's right edge, the stage counted them as markers, destroyed the
wires of their three nets and routed them again, and the incremental global route then stopped
on the pin outside its grid (GRT-0076), so the stage ended with a failing exit. A pin that
placement has shut in is still not placed again by the stage; that stays open.

Functional ECO stage on the routed top (release 1.2)
----------------------------------------------------

Release 1.2 holds the kernel resend in ``rtl/``, so the cone-copy stage of release 1.1 had no input
left. The stage now takes its RTL patch from ``ECO_RTL_PATCH`` and refuses to start without one,
and its self-tests use fixed patches of the current RTL (``tests/eco/``). Both self-tests ran at
commit 42c7395 with four threads, on the routed top of release 1.2 (8,952 synthesized cells,
func setup +80.3 ps at SS and hold +8.6 ps at FF). The stamps of that top and its tile matched
their inputs, so nothing of the base was rebuilt.

``make eco-stage-selftest`` passed in 3 min 2 s. On the good patch, which lets a CTRL write set
continuous mode while the core is held in reset, the stage ran as follows:

============================== ==== ==========================================================
Step                           Time Result
============================== ==== ==========================================================
copy, patch and synthesis      5 s  patch applied without fuzz
base against patched synthesis 1 s  1 of 8,759 points differs, u_regs.continuous_write
patch                          40 s 12 cells added, 1 removed, 31 nets routed again, 0 markers
patched layout                 1 s  only scan_out[32] to scan_out[35] differ of 8,759 points
ECO stage, base locked         77 s 20,647 base cells locked, 3 slew violations repaired
final stage                    39 s fill and timing
final layout                   2 s  only scan_out[32] to scan_out[35] differ of 8,759 points
figures and verdict            12 s no base cell moved or resized
three bad inputs               4 s  each stopped with its own message
============================== ==== ==========================================================

The lines below are from the stage's log::

    eco_cones: 5400 endpoints: 1 function differs, 113 proved by the checker, 439 same function, 4847 same structure
    eco_cones: changed u_regs.continuous_write/D (function differs)
    eco_patch: 12 cells placed, at most 0.73 um from their seeds
    eco_patch: 12 cells added, 1 removed, 31 nets to route again
    eco_locked: 20647 base cells locked for the ECO stage
    eco: the routed database fails on: slew
    eco: 15 cells changed, 26 nets to route again

The 113 registers that the checker proved are cones that the patched synthesis built in another
way. The stage kept them as laid out. The scan outputs differ because the layout stitched the
chains to them, which the synthesis does not have. The final layout against the base:

=================================== ========= =========
Figure                              Base      Patched
=================================== ========= =========
func setup WNS, SS (ps)             +80.3     +80.3
func hold WNS, FF (ps)              +8.6      +8.6
shift setup WNS, SS (ps)            +2,384.9  +2,384.9
shift hold WNS, FF (ps)             +8.6      +8.6
cells added                                   27
cells removed                                 1
base cells moved or resized                   0
nets routed again or new                      52
=================================== ========= =========

The 27 cells are the 12 of the patch and 15 slew buffers of the ECO stage. The bad inputs stopped
the stage as required:

::

    equiv_points: FAIL 1 registers of the golden are missing from the candidate, such as u_regs.continuous_write$_DFFE_PP_
    functional-eco: FAIL tests/eco/tile_drain.patch touches the tile's source rtl/xte_tile_drain.sv
    functional-eco: FAIL no RTL patch, give one as ECO_RTL_PATCH=FILE

``make eco-cones-selftest`` passed in 66 s. The plan accepted the good patch, which it finds
changed at u_regs.continuous_write with 113 more registers not proved equal without the checker,
and stopped on the renamed register and on the cut leaf.

The two ECO self-tests of the tile ran again at the same commit on the routed tile of release 1.2
and passed. ``make eco-selftest`` took func hold at FF from -12.0 to +15.9 ps and func setup at SS
from -50.3 to -22.7 ps, changed 1,152 cells and routed 2,912 nets again, in 2 min 28 s.
``make eco-access-selftest`` routed the nets of the pins without access again and stopped, in 3 s.

Faults of the stage
~~~~~~~~~~~~~~~~~~~

The stage copied the whole of ``rtl/`` but synthesized the top without the tile's files, so a
change to the tile was dropped. Run with the stage of commit 1dff58f, ``tile_drain.patch``
applied, the checker found both syntheses equal at all 8,759 points, and the stage stopped only
in the cone plan with "no endpoint changed, so there is nothing to patch". A patch that also
changed the top would have lost its tile part without notice. The stage now refuses any patch to
``rtl/xte_tile*.sv``, ``xte_pkg.sv`` or ``xte_clock_gate.sv`` before it synthesizes.

A renamed register ended the checker undecided on the stub of its new name, and the stage stopped
with "equiv_points: FAIL the checker exited with 2", after a diagnosis that named only that stub.
The points script now stops before the checker runs and names the register that the candidate
lacks.

The final netlist was not compared with the patched synthesis, although the ECO stage buffers after
the patch. It now is, as the table above shows.

Seen to fail
~~~~~~~~~~~~

============================================================ ==============================================================
Bad input                                                    Result
============================================================ ==============================================================
``ECO_SELFTEST_TILE=tests/eco/continuous_enable.patch``       eco-stage-selftest: FAIL the stage passed the tile input
copy of the good run with u_regs.aw_addr_in[10] moved        check_eco_stage: FAIL 1 base cells moved between the base and
54 nm in its final DEF                                       the patched final DEF
``ECO_CONE_SELFTEST_ARGS`` with the good netlist as renamed  eco-cones-selftest: FAIL the plan passed a patched netlist
                                                             whose register was renamed
good patch with one context line changed                     functional-eco: FAIL ... does not apply to rtl/ without fuzz
a patch of ``tb/README.rst``                                 functional-eco: FAIL ... changes files outside rtl/
============================================================ ==============================================================

The moved-cell, fuzz and ``tb/`` cases were run by hand, not by a make goal.

Not checked
~~~~~~~~~~~

The patched top was not signed off, and its GDS and picture were not made. Timing was read only by
the flow's final stage. The good patch adds no register, so the clock hook-up of a new register
was not exercised. A new register would stay off the scan chains. A patch that removes a
register is refused by the points script and was not tried.
