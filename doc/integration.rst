Seward-XTE integration notes
============================

Seward-XTE is an ASAP7 hard macro on an L-shaped outline. The equalizer and the subtraction filters sit in the notch at its top-right corner and abut the notch's two inner edges, where the snapshot and kernel pins lie. Its ports and registers are given in Seward-XTE interface, and its floorplan in Seward-XTE specification, Floorplan. The measured results of the release are in the README.

Placement
---------

The block is an L with a bounding box of 360.72 x 360.72 um, whose top-right quarter (180.36 x 180.36 um) is cut away as the notch. You place it at R0. Its rows and preferred routing directions follow the kit's, so it must not be rotated or mirrored.

LEF cannot describe an L, so the abstract ``xte_top.lef`` keeps the bounding box as its SIZE, and its obstructions cover the L alone on every layer from the implants to Pad. The notch is free on every layer, so you can place blocks and route wires in it. ``xte_top.def`` gives the L as a six-vertex DIEAREA with every pin, for a floorplan that reads the outline. The kit's technology LEF has no OVERLAP layer, so a placer and its legalizer still see the bounding box: place the neighbors in the notch by hand and fix them. The obstructions reach up to 0.023 um below the bottom edge and 0.009 um above the top edge, where supply metal of the block ends.

Pins
----

=========================================== ======================================= ====== ======
Ports                                       Edge                                    Layer  Pins
=========================================== ======================================= ====== ======
snap_valid, snap_ready, snap_last,          notch, vertical inner edge              M6     323
snap_data
kern_valid, kern_ready, kern_last,          notch, horizontal inner edge            M5     67
kern_data
clk, aclk, rst_n, aresetn, s_axi\_,         bottom edge of column 1                 M5     184
scan_mode, scan_en, scan_in, scan_out
VDD, VSS                                    mesh over the whole L                   M8, M9
=========================================== ======================================= ====== ======

Each snap\_ and kern\_ pin stands 0.08 um inside its notch edge. The abstract opens the pin's own layer from 0.072 um behind the pin out to the notch, 0.072 um wider than the pin on each side, so a wire of the pin's width can come straight in from the notch and end anywhere on the pin. Connect each of these pins on its own layer, because the layers above and below are covered up to the notch edge. Inside the block, walls of obstruction round each reach keep other nets out of it. The pins on the bottom edge lie as close as 0.144 um and stay under the obstruction, so you reach them from below the block's edge on M5.

The port budgets assume the abutment at the notch: 320 ps outside the block for the snapshot ports and 400 ps for the kernel ports, each driven by a BUFx2 and loaded with 5 fF. The AXI4-Lite ports have 900 ps of the aclk period outside the block, with a BUFx2 driver and 10 fF.

Neighbors at the notch
~~~~~~~~~~~~~~~~~~~~~~

The equalizer must present beat 0 of a snapshot as the first beat after snap_ready rises, and hold a beat until it is accepted. In continuous mode snap_ready stays 1 after an early snap_last and after the discard that follows a missing one, and the next beat accepted is taken as beat 0. snap_ready is low for about 520 cycles between good captures, while the feeders read the capture SRAMs.

The subtraction filters can hold kern_ready low for as long as they need, which stalls the block without loss. They must take the same rst_n as the block, because a core reset abandons a kernel set in flight without kern_last, and the next set always starts at word 0.

Clocks
------

You drive clk at 888.9 ps and aclk at 1,777.8 ps, with aclk divided from clk by two in the SoC's clock generator. Every rising aclk edge must coincide with a rising clk edge, and at the pins aclk must arrive from 0 to 40 ps later than clk, at every corner and in every mode. The block has no synchronizer between the two clocks. Every signal that crosses goes straight into a register of the other clock, and the block's two trees are balanced against each other, so the window at the pins is the only skew that you must hold. The clk and aclk pins sit side by side in the middle of the bottom edge of column 1, to keep the two trees outside the block short and equal. The block's own clock insertion delay is in its timing models.

Resets
------

rst_n and aresetn are active low and may be asserted and released asynchronously, in either order. Hold rst_n low for at least 8 clk cycles and aresetn for at least 4 aclk cycles, with both clocks running. Each reset passes through a two-flop synchronizer of its own clock and takes effect inside the block at the second or third clock edge after the pin falls.

Power
-----

The block's power mesh is on M8 and M9 over the whole L, and you connect it from above on those layers. Inside, the mesh feeds the top's M5 and M6 straps and the tiles' M6 power pins through via stacks. The specification shares the 3% static drop per rail between the two levels: 0.5% inside the tiles, fed along their own M6 pins, and 2.5% at the top from the M8 and M9 mesh down. Your supply must meet the 3% at the mesh. The block uses M1 to M7 for its signals and M8 and M9 for power, so no chip-level signal can cross it.

Scan
----

The block has 36 scan chains. Chains 0 to 31 run through the eight tiles (chains 4t to 4t+3 in u_tile_t), chains 32 to 34 through the top's clk registers and chain 35 through its aclk registers. The longest chain holds at most 1,200 flops.

To shift, hold scan_mode and scan_en at 1 and rst_n and aresetn at 1, and drive clk and aclk in phase at 200 MHz (5 ns). scan_en opens every clock gate through its test enable, and scan_mode takes each reset pin past its synchronizer. To capture, pulse the clocks once with scan_en at 0 and scan_mode still at 1. Outside test, tie scan_mode and scan_en to 0.

scan_en reaches every scan flop, every clock gate and the eight tiles through a buffer tree, so it must settle at its pin well before the next clock edge. Measured from the clk edge at the registers (the reference of the port budgets), a fall of scan_en must reach the pin at least 989 ps before the capture pulse, and a rise at least 1,011 ps before the next shift edge. It may change at the pin from the clk edge on. These figures are flat timing's at SS and FF in shift mode on the routed layout of run 24 (release 1.4). It times the paths with the tester's 40% of the 5 ns period (2,000 ps) as input delay and leaves 1,953 ps of setup slack and 50 ps of hold slack, and the shift mode of sign-off times the same paths. The scan flops have only an inverted output, so a chain inverts at each flop, and scan_out shows the inverted pattern after an odd number of flops.

Hand-off views
--------------

You receive one folder per level, ``xte_tile`` and ``xte_top``, each with a README that lists its files and the checks that produced it.

========================================== ======= ======= =========
File                                       Mode    Corner  RC
========================================== ======= ======= =========
LEVEL.gds, .lef, .v
xte_top.def (outline)
LEVEL_func_ss.lib, LEVEL_func_ss.sdc       func    SS      maximum
LEVEL_func_tt.lib, LEVEL_func_tt.sdc       func    TT      nominal
LEVEL_func_ff.lib, LEVEL_func_ff.sdc       func    FF      minimum
LEVEL_shift_ss.lib, LEVEL_shift_ss.sdc     shift   SS      maximum
LEVEL_shift_ff.lib, LEVEL_shift_ff.sdc     shift   FF      minimum
LEVEL_max.spef                                             maximum
LEVEL_nominal.spef                                         nominal
LEVEL_min.spef                                             minimum
========================================== ======= ======= =========

SS is 0.63 V and 100 C, TT 0.70 V and 25 C and FF 0.77 V and 0 C. Time setup at SS with maximum RC and hold at FF with minimum RC. The kit's extraction rules hold one RC corner, so maximum and minimum RC are the nominal extraction with resistance and capacitance scaled by 1.1 and 0.9, a spread that the project assumes and not a corner of the kit. The TT files were written with the nominal extraction itself, which the hand-off includes as ``LEVEL_nominal.spef``.

The timing models and the standalone constraints come in pairs, one per mode and corner. Each was written in a session with only its corner loaded, at the RC corner of its row in the table, and a timing model goes with the constraints of the same name (``LEVEL_shift_ff.lib`` with ``LEVEL_shift_ff.sdc``). Each timing model was written from its constraints without the driving cells, so no driver is counted into its arcs. The func models hold scan_en (and at xte_top also scan_mode) at 0, so those pins have no arcs there. The xte_top shift models hold scan_mode at 1 and time scan_en, which has setup and hold arcs in the shift models of both levels. In the xte_top shift models, scan_mode takes rst_n and aresetn past their synchronizers, which adds arcs from the resets to the handshake outputs.

The standalone constraints need no environment variable and source no file. Each was written by the timer from the project's constraints in its mode, after the clock references were resolved on the routed netlist and the parasitics of its corner. The project's constraints take as the reference of the port budgets the register nearest the clock's mean arrival, and that register differs between corners, so each file names the register of its own corner and holds only there. Use the file of the corner that you time. Each exception keeps its reason as a comment above it. Times are in ps and capacitances in fF, so read a cell library in ps first.

The hand-off checks each file at its own corner against the project's constraints, both read with the hand-off netlist and the Liberty and parasitics of that corner (the nominal extraction at TT). The two must take the same reference register, hold the same commands, and agree within 1 ps on the worst setup and hold slack of each clock group and on the slack at every port and endpoint. The hand-off README of each level holds the result.

The hand-off also checks that every shape of each level's GDS, flattened through its cells, and every pin and obstruction shape of its LEF lie inside the level's outline, the L of its DIEAREA for xte_top. It reports the worst overhang past each edge, the notch's two inner edges included, and the hand-off README of each level holds its verdict.

The block's own flow and sign-off read other views. The top's layout reads the tile's flow views, written in the flow's mode (functional clocks, scan_en free and its multicycle paths left out) at nominal RC, and sign-off extracts its own parasitics, one nominal set for every corner, with the same extractor and rules as the hand-off's nominal set. Use the hand-off views for chip timing.

The SRAMs have a typical Liberty view only, which the constraints derate by 10%. Every figure that rests on it is an estimate, and each xte_top Liberty view says so in its header. The SRAM cells in the top GDS are empty, because the kit ships no layout for fakeram_256x64, so a chip-level DRC and LVS treat them as black boxes.
