ECO stage self-tests
====================

The ECO stage (``flow/eco.tcl``) runs on the routed database of each level. It repairs only what
fails, and on the project's own layouts nothing has failed, so its repair branch never acts in a
normal build. These self-tests give the unchanged stage a copy of the routed tile with a fault
that you can name, through the same ``layout`` command and environment variables as the real
stage, and judge what it does with it.

Both read ``build/xte_tile/route/route.odb`` as the layout left it and rebuild nothing, so run
``make tile-route`` first. Each takes about ten seconds and writes only its own folder under
``build/xte_tile/``. A self-test fails if anything else in the working tree or the build folder
is newer than its start, so do not run the two at the same time.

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

``make eco-selftest`` passes. The stage repaired hold from -10.6 to +18.7 ps, gained 27.3 ps of
setup (-60.6 to -33.3 ps), changed 991 cells, routed 2,544 nets again and stopped on setup.

``make eco-access-selftest`` fails at the current stage script. The router's stop on the pins
without access comes in the stage's first marker count, before its routing loop, and the loop
looks for a different message number, so the nets are never routed again. The run record of
the ECO stage self-tests (``runs/``) gives the details.

Resend cone comparison
----------------------

The resend ECO (``flow/xte_top/resend.mk``) copies the cones of the registers whose next state
differs between the base and the patched synthesis onto the routed top. Its plan
(``scripts/eco_cones.py``) must stop where register names do not match or where a cone reads a
leaf that the layout lacks, because either would leave a patch that no longer follows the RTL.

``make resend-selftest`` plans the patch three times against the base layout's netlist, without
building any layout:

============================== ============================================== ==================
Input                          Change to the patched netlist                  Expected result
============================== ============================================== ==================
good                           none                                           plan passes
renamed register               first changed register gets a suffix           plan stops
cut leaf                       that register's D reads an undriven net        plan stops
============================== ============================================== ==================

It passes only if each bad input stops the plan with its own message. With
``RESEND_SELFTEST_ARGS=--rename-suffix=`` the renamed copy equals the good one, and the self-test
fails, which shows that it can. It needs ``make resend-synth`` and the base's ``make top-final``,
takes about a minute and writes only ``build/xte_top_resend/selftest/``. The fixture patches
``resend_fixture_rtl.patch`` and ``resend_fixture_tb.patch`` add one register (a KCMD write read
in STATUS[3]) and stand in for the release patches through ``RESEND_RTL_PATCH`` and
``RESEND_TB_PATCH``.
