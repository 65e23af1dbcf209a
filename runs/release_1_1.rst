Runs 15 and 16, release 1.1
===========================

Release 1.1 adds the kernel resend (KCMD at 0x010, STATUS[3]) to the routed top of release 1.0.1
as a functional ECO. It is commit 54c0bb8, recorded as run 16. Run 15 (commit 341f258) was its
first full record, and left one control mutant of the new logic surviving; commit 54c0bb8 adds the
test that catches it (below) and changes nothing that make lays out.

Run 16 is one ``make -j2 signoff`` from a fresh clone of commit 54c0bb8 with an empty build
folder. It built xte_tile and the release 1.0.1 top from RTL to GDS, applied the ECO to that
routed top, ran the project's own checks on both tops, and recorded the sign-off of xte_tile,
xte_top and xte_top-resend with ``--record``. It gave SIGNOFF PASS at all three (27, 29 and 30
checks) in about 126 minutes, with the project's checks of both tops passing. The release runs gave
SIGNOFF PASS at all three (28, 30 and 31 checks) on the same build. ``make handoff-resend`` built
the tile's and the changed top's views with every check passing (16 checks), and
``make resend-integration-test`` passed. The final DEFs of the tile, the base top and the changed
top are byte for byte those of run 15, and every figure that sign-off recorded is the same, so
``runs/signoff.csv`` is unchanged; only the mutant figures below differ.

Run 15 was the same command on commit 341f258: SIGNOFF PASS at all three (27, 29 and 30 checks) in
127 minutes, release runs SIGNOFF PASS (28, 30 and 31 checks), ``make handoff-resend`` and
``make resend-integration-test`` passing.

The change
----------

rtl/, tb/ and flow/ stay at release 1.0.1, and make rebuilds its routed top. The change is
``eco/resend_rtl.patch`` and ``eco/resend_tb.patch``, which make applies to a copy in
``build/resend/``. The RTL patch touches xte_regs, xte_kernel and the wiring in xte_top, and adds
eight registers (``eco/README.rst``). Synthesis of the patched top gives 8,952 cells against
8,905.

The ECO stage
-------------

The patch stage compares the base and patched syntheses endpoint by endpoint (register inputs,
macro inputs and output ports). Each endpoint's cone is hashed with its leaves named by register,
port or macro pin. A cone with another hash and at most 22 leaves is evaluated over every input
pattern, and the rest go to the equivalence checker with registers paired by name.

==================================== ==========
Endpoints                            Count
==================================== ==========
compared                             5,400
same structure                       4,907
same function, evaluated             346
same function, proved by the checker 127
function differs                     12
new registers                        8
==================================== ==========

The changed endpoints are u_kernel.stream_address[0] to [7], stream_busy and stream_issuing,
u_regs.s_axi_bresp[1] and s_axi_rdata[3]. The stage copies their cones and those of the eight new
registers from the patched synthesis into the routed base top (84 base nets that carry the same
function are reused), removes the 29 base cells that then drive nothing, and places the 107 new
cells in free sites at most 1.41 um from their seeds with every base cell locked. Each new flop
takes the leaf clock net of the nearest base register of its clock. The router then routes 219
nets again with no markers, and the equivalence checker finds the patched layout equal to the
patched synthesis but for the scan outputs, which the layout stitched.

The ECO stage (the release's routed repair, with every base cell locked) then repaired what the
patch broke:

=================================== ========== ==========
Check                               after the  after the
                                    patch      ECO stage
=================================== ========== ==========
func setup WNS, SS                  -81.8      +40.3
func setup WNS, SS, maximum RC      -137.3     +34.1
func hold WNS, FF                   -8.2       +11.9
func hold WNS, FF, minimum RC       -13.0      +11.8
shift setup WNS, SS                 +2,381.3   +2,381.3
shift hold WNS, FF                  -8.2       +11.9
slew violations                     66         0
router markers                      0          0
=================================== ========== ==========

=================================== ========
Against the release 1.0.1 top       Count
=================================== ========
cells added                         181
cells removed                       29
cells resized                       0
cells moved                         0
nets rerouted or new                330
nets deleted                        29
=================================== ========

The 181 added cells are the 8 registers, 99 copied gates (resend_*), 32 hold buffers and 42
design-rule buffers of the ECO stage. The fill of the rows was placed again (6,158 fill cells
differ), which sign-off's frozen check does not count. The final stage reads func setup +40.3 ps
at SS and hold +11.9 ps at FF, against +41.2 and +10.4 ps for the base.

Sign-off
--------

signoff/xte_top_resend.toml includes the top's locked limits, reads the patched RTL and testbench
through designs/xte_top_resend.json, and holds a frozen table against the rebuilt base DEF:
placement, pins, pin order, outline and the clock tree, with the 29 removed cells and the 8 added
registers listed and their reason. Its goals keep every base cell in place and size
(cells_moved and cells_resized at most 0) and the change small (at most 250 cells added and 40
removed).

In runs 15 and 16 the frozen check passed (6 items), equivalence proved the ECO's netlist against
the patched synthesis, and the rtl check compared it with the patched RTL. Sign-off's timing of
the changed top equals the flow's final stage: func setup +40.3 ps at SS, hold +11.9 ps at FF,
shift setup +2,381.3 ps. The bench ran its 12 runs on the patched RTL and netlists, and coverage
is 100% of lines and branches.

In run 15 the mutants check passed (100% caught, 90% of control mutants) with two survivors:

- u_regs.resend_request inverted. The edge detector then takes a request at the end of its
  one-aclk-cycle pulse instead of its start, so every request reaches the kernel 2 clk cycles
  later and is served the same way. The resend run accepted either outcome near a swap and
  checked STATUS[3] only 6 cycles or more after the request, so none of its checks told the two
  apart.
- u_drain.wait_count (the drain's case match for DRAIN_IDLE inverted), the survivor of release
  1.0 that the testbench's known weaknesses explain.

Commit 54c0bb8 answers the first with a better test. The interface says that a request crosses
by the handoff of CTRL.start and that STATUS[3] is 1 from the edge at which it arrives, as
STATUS.busy is from an accepted start; it now also states the consequence: a STATUS read at a
given distance after the KCMD write shows resend_pending exactly when one at that distance after
a start shows busy (Seward-XTE interface, Kernel resend). The resend run writes CTRL.start to an
idle block 17 times and KCMD 17 times behind a stream that kern_ready holds, each with one STATUS
read started 0 to 16 clk cycles after the write, and compares the two at every offset from the
write's handshake that both reached (33 pairs; busy reads 1 from 6 cycles after the start's
handshake). Built outside make with the mutation applied to a copy of the patched RTL, the run fails at
offset 6 (resend_pending 0, busy 1); on the patched RTL it passes, in about 20 s for the whole
resend run. In run 16 the mutants check drew the same mutant (number 95) and test=resend caught
it: 100% caught, 95% of control mutants (19 of 20), and one survivor, u_drain.wait_count.

The project's checks of the changed top: floorplan, scan and channel checks PASS, SLVT 0.00% of
19,830 cells, scan shift 36 chains passed, the reset X check passed, flat timing SS func setup
+36.2 ps, SS shift setup +2,378.5 ps and FF hold +11.9 ps in both modes, and the clock balance's
smallest handoff slack 32.9 ps (FF, aclk to clk hold; 44.8 ps on the base, since the resend
request adds a crossing register on clk). The static drop is 0.75% and the IR share with the tile
0.818% of 3%.

The excerpts ``xte_tile_signoff_run16.txt``, ``xte_top_signoff_run16.txt``,
``xte_top_resend_signoff_run16.txt`` and the three ``_release_run16`` files come from run 16's
reports, and the ``_run15`` files from run 15's. ``xte_top_resend.png`` was drawn in the working
build from a final DEF whose md5 equals that of runs 15 and 16.

Open
----

- The eight new registers are plain flops, off the scan chains, so the scan test does not reach
  them. The scan shift check passes on the changed top's 36 chains.
- u_regs.status_resend sits 56.2 um from the aclk register whose leaf clock net it takes, a long
  branch of that net; the clock checks of sign-off pass on it.
- E5's bound of about 92 cycles applies only to a request that starts a resend stream. Under E1's
  fix a request at the start of a drain is served by the new set's stream, about 97 cycles after
  that drain starts.
- The resend run of the testbench places the second pass's first feeder read 517 cycles after the
  first beat, from the specification's snapshot budget, and accepts either outcome within 4 cycles
  of it, so it holds only with the bus always valid and kern_ready at 1, as its sweeps run.
- The continuous integration runs the release 1.0.1 testbench only; the resend run is run by
  sign-off of xte_top-resend.
