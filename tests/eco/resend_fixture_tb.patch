diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,6 +22,8 @@
 
 Each streamed set is compared word by word, ``kern_last`` must come exactly on word 191, and the set becomes ``h`` for the next one. A core reset clears ``h``, the pending snapshots and any set in flight, so the next set must start at word 0 and use ``h = 0``.
 
+A KCMD write sets STATUS[3], which the bench reads back after every write to KCMD.
+
 Read-back words are compared with every set that was current between the read address handshake and the data handshake, which allows the free choice at a swap. While the core is in reset the window must answer SLVERR with rdata 0.
 
 Assertions
