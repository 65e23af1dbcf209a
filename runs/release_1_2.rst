Release 1.2, work in progress (run 17)
======================================

Release 1.2 is not made. Run 17 is one ``make -j2 signoff`` from a fresh clone of commit e0b4944
with an empty build folder; the top's ECO stage then stopped on two router markers, and after
commit d8d9669 (which moves a cell whose own pin keeps a marker) the top was built on from its
ECO stage in the same build, with the tile's stages left as built.

Tile
----

SIGNOFF PASS with ``--record`` (27 checks) and SIGNOFF PASS with ``--release`` on that build.

=============================== ============== ============== ======================
Figure                          Release 1.1    Run 17         Release 1.2 target
=============================== ============== ============== ======================
placed cells                    31,699         28,286         at most 29,500 (met)
hold buffers                    2,076          383            at most 600 (met)
power, TT, workload             9.43 mW        9.31 mW        at most 8.95 mW (missed)
func setup, SS                  +49.7 ps       +35.3 ps
func hold, FF                   +17.3 ps       +10.5 ps
=============================== ============== ============== ======================

The hold buffers pad input ports (258), scan inputs (83) and other paths (42). By group, the
tile's power is registers 4.96 mW, clock tree 2.10 mW, logic 1.28 mW, design-rule buffers
0.62 mW and timing-repair buffers 0.28 mW (``make power-groups``). Registers and the clock tree
hold 7.1 mW, which buffering does not move, so the 5% cut rests on a wrong assumption. Trials of
the tile, each from a full flow and sign-off's power check: placer repair kept virtual 9.48 mW,
placer repair kept with its buffers taken out 9.41 mW, power priced in repair 9.46 mW, repair
barred from larger and LVT flops 9.49 mW, clock tree of BUFx4 and BUFx8 only 9.31 mW.

Top
---

SIGNOFF FAIL (23 checks passed). The failures are real faults of the layout, not of the
sign-off command:

- equiv and rtl: two tile inputs, u_tile_1/feed_res[0] and u_tile_0/feed_res[127], differ from
  the synthesized netlist, and the gate-level runs fail on the kernel's words. The cause was not
  found before the session ended. The suspects are the flow's new netlist edits at the clock
  tree stage (scan chain order, which reconnects scan inputs and removes idle buffers and
  inverters) and the marker cell move of the ECO stage.
- electrical: 47 pins over their slew limit at SS, worst u_tile_2/scan_en (234 ps against
  159 ps), on the scan enable trunk that repair buffers.
- power and ir follow from the failed gate-level activity.

The routed top also missed the recovery targets: 18,345 placed cells of its own (target 16,000)
and 2,864 hold buffers (target 1,000; release 1.1 had 1,802), most of them added on the global
routes after setup repair there. The top's release run, hand-off and integration test were not
run.
