Top first routed pass
=====================

The top was taken from synthesis to a routed, filled GDS with ``make top`` on the tile's routed
views at TAPS = 11 (commit 049cde7), on 4 threads. From synthesis to the final timing run it takes
about three minutes, and the GDS merge two more.

Stages
------

Setup is read at SS and hold at FF, in functional mode unless a row says otherwise.

================== ========= ===== ======== ======== ============ ==========
Stage              Setup WNS TNS   Hold WNS Overflow Cells (own)  Time
================== ========= ===== ======== ======== ============ ==========
Synthesis          n/a       n/a   n/a      n/a      8,826        2 s
Placement          +82.0     0     n/a      n/a      n/a          10 s
Clock tree, repair -0.2      n/a   +10.0    n/a      22,072       25 s
Global route       n/a       n/a   +2.9     0        n/a          89 s (route stage)
Detailed route     n/a       n/a   +12.3    0        n/a
Final, extracted   +4.1      0     +12.3    0        20,521       2 s
Sign-off timing    +7.1      0     +11.6    n/a      n/a
================== ========= ===== ======== ======== ============ ==========

Slacks are in ps. Detailed routing ended with 0 violations. The sign-off row is
``signoff run signoff/xte_top.toml --only timing`` on that layout. The die is a six-vertex L of
360.72 x 360.72 um with a notch of 180.36 x 180.36 um, and the channels between tiles are
11.448 um and 11.340 um wide.

Causes and fixes
----------------

**SRAM clocks.** The tree builder put the SRAMs on the register tree with their 25 fF clock pins,
which slowed the nets they joined and left 1,555 hold buffers. The clock tree stage now takes
the SRAM clock pins off before the tree and gives each SRAM its own buffer on the tree net whose
arrival brings it about 30 ps ahead of the registers. Hold buffers fell to 1,035.

**aclk against clk.** The tree builder did not balance the two clocks, and aclk registers were
clocked 349 to 383 ps ahead of clk registers, which gave -320 ps hold across the handoff. A chain
of 12 measured delay buffers at the aclk root closes the gap to -7.7 ps. After routing, sign-off
measured aclk registers 48 ps after clk at SS, so the balance drifts by that much.

**scan_en in the flow mode.** The flow mode times scan_en at the functional period, so every path
into the tiles' scan_en pins missed by up to -135 ps and the repair buffered them for nothing. The
top's constraints now give scan_en the shift-mode treatment that the tile already had. The first
version applied one multicycle to both clocks, and the aclk flops of chain 35 were then checked
for hold one clk cycle late, which showed as -3,496 ps of false hold slack at the final stage
(commit 831334d). Each capturing clock now gets its own setup and end-counted hold multicycle.

=============================== ============ ============ ============
Final stage                     049cde7      831334d      e7ddd8f
=============================== ============ ============ ============
Functional setup at SS          +4.1 ps      +24.9 ps     +4.3 ps
Functional hold at FF           +12.3 ps     +11.4 ps     +11.9 ps
Flow-mode setup at SS           -135.0 ps    +24.9 ps     +4.3 ps
Flow-mode hold at FF            +12.3 ps     -3,496 ps    +11.9 ps
=============================== ============ ============ ============

**SRAM clock search.** At e7ddd8f the tree left no clk net within 60 um of the capture SRAMs, and
the clock tree stage stopped. The search now widens its reach until it finds a net.

Open
----

The worst functional setup path runs from the core reset synchronizer (clk) into the AXI read data
registers (aclk), through the logic that answers SLVERR while the core is in reset, with hold
buffers on it. It meets by only +4.3 ps. The whole sign-off of the top is recorded separately.
