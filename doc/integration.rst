Seward-XTE integration notes
============================

Seward-XTE is an L-shaped ASAP7 hard macro that sits beside the equalizer and the subtraction filters, which fill the notch at its top-right corner. Its ports and registers are given in Seward-XTE interface, and its floorplan in Seward-XTE specification, Floorplan.

Clocks
------

You drive clk at 888.9 ps and aclk at 1,777.8 ps, with aclk divided from clk by two in the SoC's clock generator. Every rising aclk edge must coincide with a rising clk edge, and at the pins aclk must arrive from 0 to 40 ps later than clk, at every corner and in every mode. The block is timed against that window and has no synchronizer between the two clocks, so a larger skew can break the handoff paths. The clk and aclk pins sit side by side at the middle of the bottom edge of column 1, to keep the two trees short and equal.

Resets
------

rst_n and aresetn are active low and may be asserted and released asynchronously. Hold rst_n low for at least 8 clk cycles and aresetn for at least 4 aclk cycles, with both clocks running. Each reset takes effect inside the block at the second or third clock edge after the pin falls.

The subtraction filters must take the same rst_n as the block. A core reset abandons a kernel set in flight without kern_last, so filters that count words would otherwise misplace the next set, which always starts at word 0.

Neighbors at the notch
----------------------

The equalizer abuts the notch's vertical inner edge, where the snapshot pins lie beside the capture region. It must present beat 0 of a snapshot as the first beat after snap_ready rises, and hold a beat until it is accepted. In continuous mode snap_ready stays 1 after an early snap_last and after the discard that follows a missing one, and the next beat accepted is taken as beat 0. snap_ready is low for about 520 cycles between good captures, while the feeders read the capture SRAMs.

The subtraction filters abut the notch's horizontal inner edge, where the kernel pins lie. They can hold kern_ready low for as long as they need, which stalls the block without loss.

The port budgets assume this abutment: 320 ps outside the block for the snapshot ports and 400 ps for the kernel ports, each driven by a BUFx2 and loaded with 5 fF.

======================= ================================================ ==========================
Ports                   Edge                                             Budget outside the block
======================= ================================================ ==========================
snap\_                  notch, vertical inner edge                       320 ps
kern\_                  notch, horizontal inner edge                     400 ps
s_axi\_                 bottom edge                                      900 ps of the aclk period
clk, aclk, resets       bottom edge, middle of column 1
scan_mode, scan_en,     bottom edge
scan_in, scan_out
======================= ================================================ ==========================

Power
-----

The block's power mesh is on M8 and M9 over the whole L, and you connect it from above on those layers. Inside, the mesh feeds the tiles' M6 power pins through via stacks. The block keeps its static drop within 3% per rail from the M8 and M9 mesh down, with 0.5% inside the tiles and 2.5% at the top. It uses M1 to M7 for its signals and M8 and M9 for power, so no chip-level signal can cross it.

Scan
----

The block has 36 scan chains. Chains 0 to 31 run through the eight tiles (four each), chains 32 to 34 through the top's clk registers and chain 35 through its aclk registers. You shift at 200 MHz with clk and aclk in phase, scan_mode at 1 and scan_en at 1, and rst_n and aresetn held high. scan_mode bypasses the reset synchronizers, so the reset pins reach the logic directly. scan_en also opens every clock gate through its test enable.

Hand-off views
--------------

============== =========================================== ====================================
View           Levels                                      Corners
============== =========================================== ====================================
GDS            xte_top with the tiles and SRAMs merged
LEF            xte_top, xte_tile
Liberty        xte_top, xte_tile                           SS 0.63 V 100 C, FF 0.77 V 0 C
netlist        xte_top, xte_tile (scanned, final)
SPEF           xte_top, xte_tile                           maximum RC, minimum RC
SDC            xte_top, xte_tile                           modes func and shift
============== =========================================== ====================================

Timing that depends on the SRAMs rests on a typical-only Liberty with a 10% derate, so those figures are estimates.
