Seward-XTE stream stall ECO
===========================

Release 1.3.1 added STATUS[4] (stream_stalled), which tells firmware that the subtraction filters have
held back the kernel stream since the last accepted start (Seward-XTE interface, Kernel stream, Stall
flag), as a metal-only ECO with spare cells on the routed top of release 1.3. Release 1.4 is a
full-layer revision whose rtl/, tb/ and doc/ hold the change, so its build and CI use none of the files
here. They run at commit 643512e, together with ``flow/xte_top/stall.mk``,
``flow/xte_top/stall_eco.tcl``, ``signoff/xte_top_stall.toml`` and ``designs/xte_top_stall.json``,
which the Makefile of that commit includes and which stay in the tree for the record.

=================== ==========================================================================
File                Contents
=================== ==========================================================================
stall_rtl.patch     the RTL change to xte_kernel, xte_regs, xte_control and xte_top
stall_tb.patch      the testbench's model of the bit and its directed runs
stall_doc.patch     STATUS[4] in Seward-XTE interface
stall_spares.tcl    the spare connections that the ECO stage makes on the routed top
=================== ==========================================================================

RTL patch
---------

The patch adds two registers and leaves the tile's sources, the package, the clock gate, the ports of
xte_top and the constraints as they are. Every existing register keeps its name.

============================ ===== ========= ==========================================================
Register                     Clock Reset     Use
============================ ===== ========= ==========================================================
u_kernel.stream_stalled      clk   core      set when valid_seen is 1 and ready_seen is 0, cleared by
                                             an accepted start
u_regs.status_stalled        aclk            crossing register of STATUS[4], beside the other STATUS
                                             crossing registers
============================ ===== ========= ==========================================================

The flag is set from the kernel port's sampling registers and not from kern_ready, because the pin may
drive only the enable of the port's output register. In the names of the RTL::

    u_kernel.stream_stalled <= rst_n & (valid_seen & ~ready_seen | stream_stalled & ~start_accepted)
    u_regs.status_stalled   <= u_kernel.stream_stalled
    respond_data[4]         |= (read_state == READ_ACCEPT) & (ar_addr_in[11:2] == STATUS_WORD) & status_stalled

Here rst_n is the kernel's synchronized core reset and start_accepted is start_request, not start_seen
and not running. The last line is a term only at the STATUS address, so SCALE[4] and the read-back
window's bit 4 read as before.

The ECO stage
-------------

At commit 643512e, ``make stall-src`` copies rtl/, tb/ and doc/interface.rst to ``build/stall/`` and applies the three
patches there without fuzz. ``make stall-synth`` synthesizes the patched RTL, which sign-off's
equivalence check compares with the changed layout. ``make stall-eco`` runs the ECO stage on the routed
top of release 1.3:

- It takes the spares named by ``stall_spares.tcl``, each the nearest free spare of its kind to the
  signal it serves, and the base nets by the registers that drive them. A base net is tapped on the
  repeater of the signal nearest to the spare whose driver has load to spare.
- No cell is added, removed, moved or resized. The stage stops if the cells differ from the base.
- Only the changed nets lose their wires. The router routes them on the base's global routes, and the
  stage reads the hold of the clk-to-aclk crossing at FF with minimum RC on the global routes before
  detailed routing.
- The result is extracted and timed at SS and FF with nominal, maximum and minimum RC.

``make stall-figures`` compares the changed top with the base: spares used, nets added and rerouted,
and the metal and via layers of the changed wires. ``make signoff-stall`` runs the project's checks and
the sign-off command with ``signoff/xte_top_stall.toml``, whose frozen table keeps the base layers,
ports, pins, pin order and outline of the release 1.3 top, with no cell added, removed, moved or
resized. ``make stall-bench`` runs the patched testbench alone, as CI does.
