diff --git a/doc/interface.rst b/doc/interface.rst
index bacaa5d..18b6b96 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -100,6 +100,29 @@ A set is KERNEL_WORDS = 16 x TAPS = 176 words, streamed as words 0 to 175 in ord
 
 A word is transferred at a clk edge where kern_valid and kern_ready are both 1. Once kern_valid is 1, it stays 1 and kern_data and kern_last stay unchanged until the word is transferred, unless a core reset intervenes. The block may leave gaps between words (kern_valid at 0), for example for one cycle when an AXI read-back takes the kernel SRAM's read port. Word 0 of a set is offered only after that set's swap, and the next set's swap waits until this set's kern_last has been transferred, so a slow kern_ready stalls the block and nothing is lost.
 
+Stall flag
+~~~~~~~~~~
+
+From release 1.3.1 STATUS[4] (stream_stalled) tells you whether the subtraction filters have held back the kernel stream since the last accepted start. A stall is a clk edge at which kern_valid is 1 and kern_ready is 0. The flag is set from the kernel port's own registers, which sample kern_valid and kern_ready at every clk edge, and not from the kern_ready pin, because kern_ready may drive only the enable of the port's output register. It is therefore set at the clk edge after the stall. A start that the block accepts clears it at the clk edge at which the start arrives on the clk side (the edge at which STATUS.busy is set), and a core reset clears it.
+
+========================================================= ==========================================================
+Event                                                     STATUS[4]
+========================================================= ==========================================================
+stall at clk edge E                                       1 from edge E + 1
+start accepted at edge T, no stall at edge T - 1          0 from edge T, whatever stalls came earlier
+start accepted at edge T, stall at edge T - 1             1 after edge T. The set wins over the clear at that edge,
+                                                          so the stall shows after the start
+start written while busy (ignored)                        unchanged
+core reset (rst_n) alone                                  0 from the edge at which the reset takes effect, and 0
+                                                          while the core stays in reset
+AXI reset (aresetn) alone                                 unchanged, and read as before once aresetn is released
+both resets                                               0
+========================================================= ==========================================================
+
+The flag reaches STATUS through the same aclk crossing register as the other STATUS fields, so it reads with their latency. A STATUS read shows a change of the flag when its address handshake falls on an aclk edge at least three clk edges after the clk edge of the change, as it shows STATUS.busy after an accepted start. A stall at clk edge E is therefore seen by a read whose address handshake is at edge E + 4 or later.
+
+The flag is read only at the STATUS address. At every other address bit 4 keeps its own meaning, so bit 4 of SCALE is a bit of the scale factor, bit 4 of a read-back word is a coefficient bit, and bit 4 reads 0 at CTRL, MU, KCMD and every unmapped address.
+
 Computation
 -----------
 
@@ -126,8 +149,8 @@ Address    Name         Access   Reset      Fields
 ========== ============ ======== ========== ===============================================================
 0x000      CTRL         RW       0x0        [0] start, [1] continuous
 0x004      STATUS       RO       0x0        [0] busy, [1] set_valid, [2] core_reset, [3] resend_pending (from
-                                            release 1.1), [15:8] ignored starts, [23:16] dropped snapshots,
-                                            [31:24] sets completed
+                                            release 1.1), [4] stream_stalled (from release 1.3.1), [15:8]
+                                            ignored starts, [23:16] dropped snapshots, [31:24] sets completed
 0x008      SCALE        RW       0x0000     [15:0] unsigned scale factor
 0x00C      MU           RW       0x0        [2:0] mu
 0x010      KCMD         WO       0x0        [0] resend (from release 1.1), reads 0
@@ -150,6 +173,8 @@ STATUS.set_valid   1 when a set is current (after the first swap since core rese
 STATUS.core_reset  1 while the core is in reset
 STATUS[3]          resend_pending, 1 from the clk edge at which a resend request arrives until word 0 of the
                    stream that serves it is offered (from release 1.1)
+STATUS[4]          stream_stalled, 1 once the subtraction filters have held back a kernel word since the last
+                   accepted start or core reset (from release 1.3.1, Kernel stream, Stall flag)
 STATUS[15:8]       starts written while busy, saturating at 255
 STATUS[23:16]      dropped snapshots, saturating at 255
 STATUS[31:24]      swaps, wrapping at 256
@@ -159,6 +184,8 @@ The three counters live on the clk side and clear on a core reset. A start writt
 
 In release 1.0 and 1.0.1 the address 0x010 is unmapped, so a write to it is ignored, STATUS[3] reads 0, and both answer OKAY.
 
+Up to release 1.3 STATUS[4] reads 0.
+
 AXI4-Lite channels
 ~~~~~~~~~~~~~~~~~~
 
