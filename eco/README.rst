Seward-XTE stream stall ECO
===========================

Release 1.3.1 adds STATUS[4] (stream_stalled), which tells firmware that the subtraction filters have
held back the kernel stream since the last accepted start (Seward-XTE interface, Kernel stream, Stall
flag). The change is made as a metal-only ECO with spare cells on the routed top of release 1.3. The
folders rtl/, tb/ and doc/ therefore stay those of release 1.3, and the change is kept here as patches.
Make applies the RTL patch to a copy of rtl/ in the build folder, and you apply the others to a copy of
the repository, never to the checkout.

RTL patch
---------

``stall_rtl.patch`` changes xte_kernel, xte_regs, xte_control and the wiring in xte_top. It adds two
registers and leaves the tile's sources, the package, the clock gate, the ports of xte_top and the
constraints as they are. Every existing register keeps its name and its place in the hierarchy.

============================ ===== ========= ==========================================================
Register                     Clock Reset     Use
============================ ===== ========= ==========================================================
u_kernel.stream_stalled      clk   core      set when valid_seen is 1 and ready_seen is 0, cleared by
                                             an accepted start
u_regs.status_stalled        aclk            crossing register of STATUS[4], beside the other STATUS
                                             crossing registers
============================ ===== ========= ==========================================================

The flag is set from the kernel port's sampling registers and not from kern_ready, because the pin may
drive only the enable of the port's output register. xte_control now brings out its existing
start_accepted (start_taken while not running) for the clear. The new logic is, in the names of the
RTL::

    u_kernel.stream_stalled <= rst_n & (valid_seen & ~ready_seen | stream_stalled & ~start_accepted)
    u_regs.status_stalled   <= u_kernel.stream_stalled
    respond_data[4]         |= (read_state == READ_ACCEPT) & (ar_addr_in[11:2] == STATUS_WORD) & status_stalled

Here rst_n is the kernel's synchronized core reset. The last line is the STATUS entry of the read
multiplexer, which is a term only at the STATUS address, so SCALE[4] and the read-back window's bit 4
read as before. Only three registers get a new next state: the two above and u_regs.s_axi_rdata[4].

You give the patch to the functional ECO stage, which copies rtl/ to ``build/xte_top_eco/src/`` and
applies it there without fuzz::

    make functional-eco ECO_RTL_PATCH=eco/stall_rtl.patch

``make eco-src ECO_RTL_PATCH=eco/stall_rtl.patch`` stops after the copy.

Documentation patch
-------------------

``stall_doc.patch`` adds STATUS[4] to the register map and field table of Seward-XTE interface and
describes the flag under Kernel stream, Stall flag. Seward-XTE specification lists no STATUS bits and is
unchanged. You apply it from the root of a copy of the repository::

    patch -p1 --fuzz=0 < eco/stall_doc.patch

Testbench patch
---------------

``stall_tb.patch`` models the flag in the testbench's STATUS checks. Without it the runs backpressure,
stalls, extremes, regs, core_reset and resend fail on the patched RTL, each only on STATUS[4] in a
STATUS read after kern_ready has held back the stream.
