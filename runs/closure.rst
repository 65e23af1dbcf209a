Closure on the frozen outline (runs 10 and 11)
==============================================

Run 10 is one ``make -j2 signoff`` from a fresh clone of commit 1b5d615 with an empty build folder,
each layout session on 4 threads: both levels from RTL to GDS with the ECO stage, the project's own
checks, and the sign-off command at both levels with ``--record``. The release runs
(``make signoff-release-tile`` and ``make signoff-release-top``), ``make handoff``,
``make integration-test`` and the pictures ran on the same build, the top's release run beside its
recorded run. Run 11 repeats all of it from a fresh clone of commit 745f054, which adds one step to
the bench's register test (see Sign-off) and changes no design, constraint or flow file. Both runs
built the same layouts, and every figure below comes from run 11 and equals run 10's unless a
line says otherwise. Setup is read at SS and hold at FF, in functional mode, in ps.

Outline
-------

The outline is an input of the floorplan at both levels: the tile die is 78.732 x 78.840 um
(6,207.2 um2, goal at most 6,208), and the top is the L inside a bounding box of
360.72 x 360.72 um (130,118.9 um2, goal at most 130,119) with a slot pitch of 90.180 um. Seward-XTE
specification, Floorplan, derives them. The floorplan check reports the tile's utilization at the
floorplan against the specification's 58%, and run 11 gives 58.00%. The check fails where a
netlist would need a larger outline: a TAPS = 12 netlist gave 62.15% and failed with "needs a
larger outline" (commit 01819fb).

Stages
------

==================== ========== ========== ========== ==========
Stage                Tile setup Tile hold  Top setup  Top hold
==================== ========== ========== ========== ==========
Global route         +6.6       +16.9      +33.0      +3.4
Global-route repair  +30.5      +20.0      +21.8      +10.7
ECO stage            +39.4      +18.3      +17.3      +10.0
Final, extracted     +39.4      +18.3      +17.3      +10.0
Sign-off             +49.7      +17.3      +9.8       +9.9
==================== ========== ========== ========== ==========

The ECO row gives the slack that the stage reads on the detail-routed database, with each corner's
extracted parasitics. The sign-off row is the sign-off command's own timing of the GDS of run 11.
The top's worst setup there is scan_in[25] into u_tile_6/scan_in[1], a scan input that the
constraints time in functional mode against 20% of the period; the flow's final stage times the
same path with the tile's flow-mode view and reads +17.3 ps on kern_ready into u_kernel. The
top's worst hold at sign-off is u_kernel.fetch_word[7] into the scan input of
u_kernel.buffer_data[199].

ECO stage
---------

``flow/eco.tcl`` reads the routed database, extracts the wires, times setup at SS and hold at FF
with each corner's parasitics, repairs what fails, routes the touched nets again and reports the
router's markers; it fails where it leaves a violation. In runs 10 and 11 nothing failed at either level,
and the stage kept the routed database as it was:

=============================== ========= ========= ========= =========
Check                           Tile      Tile      Top       Top
                                before    after     before    after
=============================== ========= ========= ========= =========
setup WNS at SS (ps)            +39.4     +39.4     +17.3     +17.3
hold WNS at FF (ps)             +18.3     +18.3     +10.0     +10.0
slew violations                 0         0         0         0
capacitance violations          0         0         0         0
fanout violations               0         0         0         0
router DRC markers              0         0         0         0
antenna violations              0         0         0         0
=============================== ========= ========= ========= =========

The stage's repair branch, and its second routing pass after a DRT-1231 stop, have not acted on
a routed database of this design, since neither level has yet given it anything to repair.

Clock balance of aclk against clk
---------------------------------

``make top-clock-gap`` times the routed top in one session a corner and gives the mean clock
arrival of the clk and aclk registers and the worst paths both ways across the handoff. Before is
the layout of commit e7ddd8f, rebuilt from a clean clone and measured with the clock balance
script of commit a72948e; there a chain of delay buffers, sized at SS on placement estimates,
balanced aclk against clk. After is run 11, where the clock tree stage copies the clk trunk onto
aclk (commit 4a02095), and every signal that crosses enters a register of the receiving clock
first (commit 0df0d0c).

====== =========== =========== =============== =============== =============== ===============
Corner aclk - clk  aclk - clk  aclk to clk     clk to aclk     aclk to clk     clk to aclk
       before      after       setup           setup           hold            hold
====== =========== =========== =============== =============== =============== ===============
SS     +43.4       -16.0       4.3 / 398.0     128.6 / 374.5   197.0 / 129.7   93.8 / 143.5
TT     +25.0       -1.5        270.2 / 535.9   352.8 / 517.7   113.4 / 86.2    59.9 / 71.0
FF     +14.5       +6.2        417.5 / 610.7   475.5 / 596.2   65.3 / 54.8     40.8 / 30.6
====== =========== =========== =============== =============== =============== ===============

Gaps are the mean aclk register arrival less the mean clk register arrival; the slack columns give
before / after, all in ps. The worst paths:

=========================== ============== ============================================ ============================================
Path                        Corner         Before                                       After
=========================== ============== ============================================ ============================================
aclk to clk, setup          SS, TT, FF     u_regs.continuous to u_capture.ready         u_regs.readback_index[0] to
                                                                                        u_regs.readback_index_core[0]
clk to aclk, setup          SS, TT, FF     u_core_reset_sync.stage_second to            u_core_reset_sync.stage_second to
                                           u_regs.s_axi_rdata[27]                       u_regs.core_reset
aclk to clk, hold           SS             u_regs.scale[10] to                          u_axi_reset_sync.stage_second to
                                           u_control.pending_scale[10]                  u_regs.axi_reset_core
aclk to clk, hold           TT, FF         u_regs.scale[10] to                          u_regs.continuous_write to
                                           u_control.pending_scale[10]                  u_regs.continuous
clk to aclk, hold           SS, TT         u_regs.response_toggle to                    u_regs.core_response_data[13] (SS), [21]
                                           u_regs.request_toggle                        (TT) to u_regs.response_data
clk to aclk, hold           FF             u_control.dropped_snapshots[7] to            u_regs.core_response_data[21] to
                                           u_regs.s_axi_rdata[23]                       u_regs.response_data[21]
=========================== ============== ============================================ ============================================

Before, the worst setup path ran from an aclk register through the capture control into a clk
register, with 4.3 ps at SS, and the core reset indication ran through the read data mux into
s_axi_rdata. After, each worst path runs from a register straight into the crossing register of
the other clock, and the smallest handoff slack at any corner is 30.6 ps (clk to aclk hold at FF).
The gap still moves with the corner, from -16.0 ps at SS to +6.2 ps at FF (22.2 ps, against 28.9
ps before), because the copied trunk and the clk tree below it load differently; the crossing
registers leave every handoff path at least that much margin.

Flat timing
-----------

``make flat-timing`` times the top with every tile's netlist and parasitics, one corner and mode a
session, in run 11:

====== ====== ========= ======== =========================== ==========
Corner Mode   Setup WNS Hold WNS Worst across a tile edge    Inside a tile
====== ====== ========= ======== =========================== ==========
SS     func   +11.1     n/a      +11.1                       +40.6
SS     shift  +2,302.3  n/a      +2,302.3                    +4,152.1
FF     func   n/a       +10.0    +40.9                       +18.3
FF     shift  n/a       +11.0    +40.3                       +19.8
====== ====== ========= ======== =========================== ==========

No register is unclocked and no endpoint violates.

Sign-off
--------

Both runs gave the same verdicts:

=========== ============================== ====================================================
Level       Recorded run                   Release run (``--release``)
=========== ============================== ====================================================
xte_tile    SIGNOFF PASS, 27 passed        SIGNOFF PASS, 28 passed (record included)
xte_top     SIGNOFF PASS, 29 passed        SIGNOFF PASS, 30 passed (record included)
=========== ============================== ====================================================

The checks that had nothing to judge: frozen (the configuration freezes nothing), antenna (the kit
has no antenna rules), rebuilt (no rebuilt view is listed), faults, and at the tile macros and
levels; record is not applicable to a run that writes the record. The files
``xte_tile_signoff_run11.txt``, ``xte_top_signoff_run11.txt``, ``xte_tile_release_run11.txt`` and
``xte_top_release_run11.txt`` are excerpts of run 11's reports, and the ``_run10`` files those of
run 10.

In run 10 the top's mutant check caught 29 of 30 changes (96.7%, against 85%), and one survived:

::

  note: survivor 29 (all): rtl/xte_regs.sv:141: bit 0 of a constant inverted in 'WRITE_ACCEPT: begin',
        in the logic of u_regs.mu_write

The change loads MU in the idle write state, from the write channel that the input registers
sample on every aclk edge, so the register took whatever the channel showed with its valids low.
No bench run showed the MU address with valids low. Commit 745f054 adds that step to the register
test for MU, SCALE and CTRL; it passes on the design and fails on the change at the MU read-back
(``read of 00c returned 00000002, expected 00000005``). In run 11 the top caught all 30 changes
(100%) and the control draw 19 of 20 (95%); its one survivor, 96, is a known weakness in the
bench notes.

The project's own checks in the same ``make signoff``: scan shift (tile 4 chains of up to 1,118
flops, top 36 chains), the four-state reset check of both levels, flat timing, the floorplan,
fanout, SLVT (0% at both levels) and channel checks, the clock balance above and the IR-drop
share (0.070% in the tile and 0.639% at the top, 0.710% together against 3%).

Hand-off
--------

``make handoff`` built every view of both levels and ran its checks:

=================================== ===================================================================
Check                               Result in run 11
=================================== ===================================================================
Liberty by mode and corner          PASS at both levels (tile 5 views, top 5 views)
SPEF at maximum and minimum RC      PASS at both levels
standalone constraints, tile func   PASS, largest difference 0.23 ps (reference register within 0.32 ps)
standalone constraints, tile shift  PASS, largest difference 0.10 ps (reference register within 0.10 ps)
standalone constraints, top func    PASS, largest difference 0.72 ps (reference registers within 0.75 ps)
standalone constraints, top shift   FAIL, clk ports differ by up to 1.79 ps against 1 ps
=================================== ===================================================================

The top's shift-mode file fails because the project's constraints, timed one corner at a time,
take a different clk reference register at SS (u_hub.feed_res[869]) and at FF
(u_kernel.stream_address[1]), and the timer keeps one reference pin for each port and clock. Three
choices of the written register were tried on this layout: the one nearest the mean arrival over
both corners, as the source constraints take it with both loaded (2.06 ps); one register for the
maximum budgets and another for the minimum, which the timer merged into the last one read (2.77
ps at FF hold); and the one whose early and late arrivals come nearest each corner's own
reference, which the hand-off now writes (u_hub.feed_res[670], 1.79 ps). The worst shift setup
slack is 2,286 ps at SS, so the difference moves no verdict, but the check stays failed and
listed.

At the hand-off's maximum RC, the top's functional-mode setup at SS is -2.9 ps on
scan_in[25] into u_tile_6/scan_in[1], the path that is also the top's worst at sign-off; the
worst path with a function there, kern_ready into u_kernel.kern_data[39], has +13.0 ps. Maximum
and minimum RC are the nominal extraction scaled by 1.1 and 0.9, an assumption of the project.

``make integration-test`` placed the L abstract in a small chip floorplan with a block in the
notch, routed one net to snap_valid and one from kern_valid, and passed; the bounding-square
abstract failed the notch check (410 findings) and the test, as it must.
