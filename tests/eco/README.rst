ECO stage self-tests
====================

The ECO stage (``flow/eco.tcl``) runs on the routed database of each level. It repairs only what
fails, and on the project's own layouts nothing has failed, so its repair branch never acts in a
normal build. These self-tests give the unchanged stage a copy of the routed tile with a fault
that you can name, through the same ``layout`` command and environment variables as the real
stage, and judge what it does with it.

The timing repair and access self-tests read ``build/xte_tile/route/route.odb`` as the layout
left it and rebuild nothing, so run ``make tile-route`` first. Each takes about ten seconds and
writes only its own folder under ``build/xte_tile/``. Either fails if anything else in the
working tree or the build folder is newer than its start, so do not run the two at the same time.
The functional ECO stage of the routed top has self-tests of its own, described last.

Timing repair
-------------

``make eco-selftest`` copies the tile's constraints with ``tighten_sdc.py``, which changes two
lines and fails if either is not found exactly once:

============================ ========== ========== ==============================================
Constraint                   Project    Self-test  Effect on the routed tile
============================ ========== ========== ==============================================
functional clock period      888.9 ps   788.9 ps   setup WNS at SS from +39.4 to -60.6 ps
feed inputs, min input delay 0 ps       -30 ps     hold WNS at FF from +18.3 to -10.6 ps
============================ ========== ========== ==============================================

The feed inputs are feed_valid, feed_first, feed_hold, feed_dec, feed_live and feed_res. Their
early input delay limits the hold repair to the paths from those ports. A raised hold
uncertainty would do the same job less cleanly, because the flow's 20 ps hold margin then
reaches nearly every register of the tile.

``check_eco.py`` reads the stage's log and its before and after table
(``reports/eco.rpt``). The self-test passes only if all of these hold:

- the stage exits non-zero, and its last "still fails on" line names setup alone,
- the repair changed cells and routed nets again,
- hold fails before the repair and is 0 ps or more after it,
- setup fails before the repair and gains at least 10 ps,
- no router marker is left,
- the log names no missing constraint object, and nothing outside the self-test's folder was
  written.

``tests/scripts/run.sh`` gives ``check_eco.py`` made-up logs and tables, and expects it to reject
a stage that passed, hold left failing and a setup gain under 10 ps.

Pins without access
-------------------

``make eco-access-selftest`` moves the register hold_mark along its row with
``move_cell.tcl`` to x = 78.300 um, so that 0.918 um of its 1.350 um width lies beyond the die's
right edge, and keeps its wires. Three of its pins then have no access point. The self-test
passes only if the stage exits non-zero after it has routed the nets of those pins again
(its line "no access to N pins, routing their nets again").

Known result
------------

Both pass on the routed tile of release 1.2. ``make eco-selftest`` repaired func hold at FF from
-12.0 to +15.9 ps, took func setup at SS from -50.3 to -22.7 ps, changed 1,152 cells, routed
2,912 nets again and stopped on setup. ``make eco-access-selftest`` routed the nets of the three
pins without access again and stopped. The run record of the ECO stage self-tests (``runs/``)
gives the history, including the faults that the access self-test found in the stage.

Functional ECO stage
--------------------

The functional ECO stage (``flow/xte_top/functional_eco.mk``) changes the routed top to follow an
RTL patch that you give as ``ECO_RTL_PATCH``. It applies the patch to a copy of ``rtl/`` without
fuzz, synthesizes the copy, copies the cones of the registers whose next state changed onto the
routed top, runs the ECO stage with every base cell locked, and checks the patched and the final
layout against the patched synthesis. Its self-tests use three fixed patches, which apply to the
current RTL:

=========================== ============================================== ======================
Patch                       Change                                         Expected result
=========================== ============================================== ======================
``continuous_enable.patch`` a CTRL write sets continuous mode also while   the stage passes
                            the core is held in reset, which changes the
                            next state of u_regs.continuous_write alone
``continuous_rename.patch`` u_regs.continuous_write is renamed             the stage stops before
                            continuous_mode, with the same logic           the patch
``tile_drain.patch``        drain_valid of the tile's drain port comes one the stage stops before
                            cycle earlier                                  synthesis
=========================== ============================================== ======================

``make eco-stage-selftest`` runs the stage on each input in a folder of its own under
``build/xte_top_eco_selftest/``, through a second make with ``ECO_DIR`` and ``ECO_RTL_PATCH``
set, on ``build/xte_top/final/final.odb``. Run ``make top-final`` first, because the self-test
builds the top where its stamps are out of date. ``check_eco_stage.py`` passes the good input
only if all of these hold:

- the cone comparison finds u_regs.continuous_write changed,
- the patch adds or removes at least one cell and leaves no router marker,
- the ECO stage's log reports the base cells locked,
- the patched and the final layout each equal the patched synthesis at every compared point but
  the scan outputs, and at least one point was compared,
- no cell of the base has another placement or master in the final DEF than in the base's final
  DEF (fill apart).

The renamed register must then stop the stage with "registers of the golden are missing from the
candidate, such as u_regs.continuous_write", the tile patch with "touches the tile's source
rtl/xte_tile_drain.sv", and a run without ``ECO_RTL_PATCH`` with "no RTL patch". Any other end of
those runs fails the self-test. With ``ECO_SELFTEST_TILE=tests/eco/continuous_enable.patch`` the
third run passes and the self-test fails, which shows that it can.

``make eco-cones-selftest`` checks the cone comparison (``scripts/eco_cones.py``) alone and builds
no layout. It synthesizes the good and the renamed patch under ``build/xte_top_eco_cones/`` and
plans the patch three times against the routed top's netlist:

================ =============================================== ===============
Input            Patched netlist                                 Expected result
================ =============================================== ===============
good             synthesis of ``continuous_enable.patch``        plan passes
renamed register synthesis of ``continuous_rename.patch``        plan stops
cut leaf         the good one, with the D input of               plan stops
                 u_regs.continuous_write on a net without driver
================ =============================================== ===============

Each bad input must stop the plan with its own message. With
``ECO_CONE_SELFTEST_ARGS="--renamed build/xte_top_eco_cones/good/synth/synth.v"`` the renamed
input equals the good one and the self-test fails.

Without the equivalence checker's proof the plan cannot settle the cones that the patched synthesis
built in another way, so on the good input it also lists 113 registers as not proved equal. The
stage hands them to the checker, which proves them equal, and copies only the changed cone.

The stage self-test takes about three minutes and the cone self-test about one. The run record of
the ECO stage self-tests (``runs/``) gives the figures.
