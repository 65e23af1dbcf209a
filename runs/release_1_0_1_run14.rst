Run 14, release 1.0.1
=====================

Run 14 is one ``make -j2 signoff`` from a fresh clone of commit 8a0fc04 with an empty build folder,
each layout session on 4 threads. It built both levels from RTL to GDS with the ECO stage, ran the
project's own checks, and recorded SIGNOFF PASS at xte_tile (27 checks) and xte_top (29 checks),
with ``--record``, in 94 minutes. The tile's release run followed at that commit. The same build was
then brought to commit 7871d8b, which changes only the hand-off's make rules, where the top's release
run gave SIGNOFF PASS, and ``make handoff``
and ``make integration-test`` passed in an empty hand-off folder. The RTL, constraints and
outline are those of release 1.0, and the layouts are byte for byte those of run 13 (the DEFs'
md5 agree). Run 12 and ``release_1_0_1.rst`` give the history of the items that this release
closes.

Shift timing through the clock gates
------------------------------------

Run 13 left the top's shift setup 2.8 ps apart between the flow's final stage (+2,385.4 ps) and
sign-off (+2,382.6 ps), over the 2 ps asked. The data path and the capture were equal to 0.1 ps.
The difference was the port budget's reference register: the flow's session took
u_drain.drain_index[17] (latency 446.6 ps) and sign-off's u_hub.feed_res[766] (449.4 ps). The kit's
clock gates pass the clock only while ENA or SE is 1, so with scan_en held at 1 the open timer
clocked no register behind a gate in the shift mode. Those registers dropped out of the mean
arrival that picks the reference, and went untimed in the flow's shift figures. Sign-off times the
gates' arcs without that condition. Commit 8a0fc04 has the flow's routed timing sessions, the
hand-off constraints, their check and flat timing read a copy of the sequential libraries without
it (``flow/kit_liberty.tcl``). The layout does not change.

Commit 7871d8b makes the folder of each hand-off constraints session before the timer opens its
log there. Before it, ``make handoff`` in an empty build passed only where another rule had made
that folder first, which is the likely cause of the intermittent hand-off failures of run 12.

Results
-------

Setup is read at SS and hold at FF, in ps.

=================================== ============= ============= ============= =============
Figure                              xte_tile flow sign-off      xte_top flow  sign-off
=================================== ============= ============= ============= =============
func setup                          +49.7         +49.7         +41.2         +41.2
func hold                           +17.3         +17.3         +10.4         +10.4
shift setup                         +1,744.7      +1,744.7      +2,382.6      +2,382.6
shift hold                          +17.3         +17.3         +10.4         +10.4
=================================== ============= ============= ============= =============

The flow's final stage now equals sign-off at both levels, in both modes.

=================================== ==================== ====================
Check                               xte_tile             xte_top
=================================== ==================== ====================
sign-off, recorded                  PASS (27 checks)     PASS (29 checks)
release run                         PASS (28 checks)     PASS (30 checks)
placed cells                        31,699               19,678
static drop                         0.070%               0.748%
power                               9.43 mW              108.06 mW
DRC                                 PASS                 PASS (258 rules)
hand-off checks                     every check PASS     every check PASS
=================================== ==================== ====================

Flat timing of the top with every tile's netlist and parasitics gave SS func setup +36.1 ps,
SS shift setup +2,378.7 ps and FF hold +8.9 ps in both modes, with no unclocked register. The
clock balance check gave aclk minus clk 4.4 ps at SS, 11.7 ps at TT and 15.0 ps at FF, and its
smallest handoff slack is 44.8 ps (FF, clk to aclk hold). ``make integration-test`` passed.
The shift-mode hold of flat timing moved from +7.8 ps (run 13) to +8.9 ps, since the gated
registers are now timed there too.

The excerpts ``xte_tile_signoff_run14.txt``, ``xte_top_signoff_run14.txt``,
``xte_tile_release_run14.txt`` and ``xte_top_release_run14.txt`` come from this run's reports.
The layout pictures ``xte_tile.png`` and ``xte_top.png`` are those of run 13, whose layouts
these are.

Open
----

- The top's 22 AXI input bits that the register map never reads stay allowed with a reason, as
  in release 1.0.
- Maximum and minimum RC remain the project's assumption of x1.1 and x0.9 on the nominal
  extraction, because the kit's rules hold one corner.
- The ECO stage reroutes the nets of a pin without access but does not move the cell.
- The top's scan_en trees carry about three times the buffers their fanout needs; the cause was
  not found.
- The static drop at the requirement's 1.5 mW an SRAM is only bounded (at most 0.75%), because
  sign-off takes each SRAM's power from its Liberty view and the second run moved the worst node.
- The locked top limits file still says "planned size 13,000" in a comment, where the
  specification now plans 9,000.
