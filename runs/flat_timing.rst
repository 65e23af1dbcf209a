Flat timing of the top
======================

The top (xte_top) was timed flat, with its routed netlist and all eight tile
copies (u_tile_0 to u_tile_7) linked from the tile's own routed netlist, each
copy with its parasitics. The top's own timing and sign-off read each tile as
a cell of its Liberty view, so they see neither the paths inside the tiles nor
how the tile's clock tree meets the top's. This run closes that gap. The
inputs are the routed top and tile of commit e7ddd8f, with the parasitics of
the flow's own extraction.

Running it
----------

You run all four sessions with::

    make flat-timing

``FLAT_JOBS=2 make flat-timing`` runs two sessions at once, and ``FLAT_ARGS``
passes options to every session. A session needs 10 GB of free memory to start
and holds about 7 GB. Each session loads one corner and one mode, because with several
corners in one session a generated clock's latency mixes them, and because the
constraints pick their port reference registers per corner. Setup is checked at
SS and hold at FF. The results go to ``build/flat/CORNER_MODE/`` (``paths.rpt``
holds the full worst paths) and the table to ``build/flat/summary.txt``. A
single session runs as ``scripts/flat_timing.tcl -corner SS -mode func``.

============================ ===================================================
Option                       Use
============================ ===================================================
``-corner``, ``-mode``       SS or FF, func or shift (both required)
``-top_netlist``             top netlist, ``build/xte_top/final/final.v``
``-tile_netlist``            tile netlist, ``build/xte_tile/final/final.v``
``-top_parasitics``          folder with ``SS.spef`` and ``FF.spef``, such as a
                             sign-off run's ``parasitics`` folder. Without it,
                             ``final.spef`` beside the netlist is read.
``-tile_parasitics``         the same for the tile
``-worst``, ``-paths``       endpoints counted for the crossing share (100) and
                             paths printed and written in full (5)
``-search``                  endpoints searched for the worst path inside a
                             tile (1000)
``-unannotated_limit``       drivers without parasitics that stop the run (200)
``-out``                     output folder, ``build/flat/CORNER_MODE``
============================ ===================================================

A session stops with a non-zero exit and prints no slack when a file can't be
read, when a tile copy is not linked to the tile's netlist, when a cell other
than a filler or tap has no Liberty cell, or when more drivers than the limit
have no parasitics or only some. The routed netlists leave 57 drivers without
wires (49 unconnected adder carry outputs and 8 tie cells) and none partly
annotated. The summary marks a failed session as FAILED, and
``make flat-timing`` then fails.

Results
-------

============ ========= ========= ======== ======== ========= ======== ======= =======
Corner, mode Setup WNS Setup TNS Hold WNS Hold TNS Violating Crossing Across  Inside
============ ========= ========= ======== ======== ========= ======== ======= =======
SS, func     +4.4      0         n/a      n/a      0         0/100    +83.2   +40.6
SS, shift    +2373.3   0         n/a      n/a      0         64/100   +2373.3 +4152.1
FF, func     n/a       n/a       +11.9    0        0         0/100    +31.5   +18.3
FF, shift    n/a       n/a       +11.9    0        0         0/100    +31.0   +19.8
============ ========= ========= ======== ======== ========= ======== ======= =======

Slacks are in ps. Crossing is the share of the 100 worst endpoints whose data
path runs across a tile boundary. Across is the worst path through a tile's
pins, and Inside the worst path that stays within one tile, taken from the
1,000 worst endpoints. Every register had a clock in both modes. Each session
took about 4 minutes with two running at once, most of it in reading the
parasitics and the constraints.

The same layouts in the top's own timing (tile as its Liberty view) and the
tile alone in its flow, both with the flow's extraction:

================ ========================= ========================= =====================
Corner, mode     Flat                      Top, tile as Liberty      Tile alone (flow mode)
================ ========================= ========================= =====================
SS setup, func   +4.4 (inside tile +40.6)  +4.3                      +39.4
SS setup, shift  +2373.3                   +2326.4                   n/a
FF hold, func    +11.9 (inside tile +18.3) +11.9                     +18.3
FF hold, shift   +11.9 (inside tile +19.8) +11.9                     n/a
================ ========================= ========================= =====================

The top's own figures are these lines of its routed timing report::

    timing_func: setup WNS 4.3 ps TNS 0.0 ps at SS, hold WNS 11.9 ps TNS 0.0 ps at FF
    timing_shift: setup WNS 2326.4 ps TNS 0.0 ps at SS, hold WNS 11.9 ps TNS 0.0 ps at FF

and the tile's come from its final stage::

    final: setup WNS 39.4 ps TNS 0.0 ps at SS, hold WNS 18.3 ps TNS 0.0 ps at FF

In func mode the flat run agrees with the top's own timing within 0.1 ps, and
the worst path inside a tile is 1.2 ps better for setup than the tile alone and
equal for hold, so the hold margin that a block can lose in flat timing did not
appear here. In shift mode the flat setup slack is 47 ps better than
the top's own. Its worst path leaves a tile's last scan flop for a scan_out
port, so the difference lies in the tile's Liberty arc against the flat path
and in the port's reference register, which the constraints choose among all
registers of the session and so among the tiles' too. The two causes were not
separated, and the shift margin is over 2 ns either way.

With sign-off's tile extraction
-------------------------------

The func sessions were run again with the tile parasitics from the tile's
latest sign-off run (``-tile_parasitics build/signoff/xte_tile/parasitics``),
which extracted the same tile layout. The top keeps the flow's extraction.

========================== ================ ==================== ======================
Check                      Flat, flow SPEF  Flat, sign-off SPEF  Tile alone at sign-off
========================== ================ ==================== ======================
SS setup WNS, func         +4.4             +4.4                 n/a
SS setup inside a tile     +40.6            +49.7                +49.7
SS setup across a boundary +83.2            +86.1                n/a
FF hold WNS, func          +11.9            +11.9                n/a
FF hold inside a tile      +18.3            +17.3                +17.3
FF hold across a boundary  +31.5            +30.8                n/a
========================== ================ ==================== ======================

With the same extraction, the worst paths inside the tiles equal the tile's own
sign-off slack, so the tiles' worst paths lose nothing in the top's clock and
load context.
The top's worst paths do not change.

Worst paths
-----------

The sessions print their worst paths and the worst path across and inside the
tiles. From SS, func::

     4.4  u_regs.continuous$_DFFE_PP_/QN                 u_capture.ready$_DFF_P_/D                        top
    28.5  u_regs.continuous$_DFFE_PP_/QN                 u_control.pending_scale[14]$_DFFE_PP_/D          top
    40.6  u_tile_0/u_products.partial[72]$_DFF_P_/QN     u_tile_0/u_accum.neighbor[0].accumulator[167]$_DFF_P_/D  tile0
  Worst across a tile boundary: 83.2 ps, u_tile_7/u_drain.drain_coef[52]$_DFF_P_/QN to u_drain.coef_data[52]$_DFF_P_/D (tile7 > top)

From SS, shift::

  2373.3  u_tile_7/u_drain.product_high[77]$_DFF_P_/QN   scan_out[30]                                     tile7 > top
  2397.1  scan_in[26]                                    u_tile_6/valid_in$_SDFF_PP0_/SI                  top > tile6

From FF, func::

    11.9  u_capture.count[2]$_DFF_P_/QN                  u_capture.count[6]$_DFF_P_/SI                    top
    12.4  u_hub.feed_res[72]$_DFF_P_/QN                  u_drain.coef_data[9]$_DFF_P_/SI                  top
    13.8  s_axi_rready                                   u_regs.r_valid$_DFFE_PP_/D                       top
  Worst across a tile boundary: 31.5 ps, scan_in[9] to u_tile_2/u_drain.product_high[55]$_DFF_P_/SI (top > tile2)
  Worst inside a tile: 18.3 ps, u_tile_7/u_products.partial[380]$_DFF_P_/QN to u_tile_7/u_window.select_copy[188]$_DFF_P_/SI (tile7)

FF, shift has the same worst path (11.9 ps), and its worst inside a tile is
19.8 ps (``u_tile_1/u_products.partial[487]`` to
``u_tile_1/u_products.partial[439]``, a scan path).

In func mode none of the 100 worst setup or hold endpoints lies on a path
across a tile boundary. The paths into and out of the tiles have at least
83 ps of setup and 31 ps of hold. In shift mode the worst setup paths are the
scan ports' paths to and from the tiles' chains.

Failures on the way
-------------------

A run with a missing parasitics folder
(``-tile_parasitics build/flat/no_such_folder``) failed every session before any
slack was printed, and the summary marked each one::

    flat: FAILED: cannot read build/flat/no_such_folder/FF.spef
    SS     func      FAILED
    ...
    exit status 1

The top's netlist read with sign-off's top parasitics, which came from an
earlier layout, stopped before any slack::

    flat: parasitics: Found 568 unannotated drivers
    flat: parasitics: Found 12034 partially unannotated drivers
    flat: FAILED: 568 drivers have no parasitics and 12034 only some, more than 200

Drivers with only some parasitics were added to the limit after the runs
above. Every one of those sessions had none, so the results stand.

The first full runs crashed the timer (a segmentation fault) after the path
search. The script had kept the path ends of one search and read them after the
next one had freed them. It now keeps only the printed rows and the endpoint
pins. The crashed sessions were marked FAILED by the summary.

The timer reads its script as it runs, so a session fails when the script is
edited under it (``Error 341 ... incomplete command at end of file``). Two of
the sign-off extraction sessions failed so, were marked FAILED, and were run
again.

Not covered
-----------

- Crosstalk. Coupling capacitance is read as grounded, so no delta delay is
  added.
- Hold at SS and setup at FF, and the TT corner. In the top's own timing, these
  have margins of 30.0 ps (hold at SS) and 259.8 ps (setup at FF).
- Slew, capacitance and fanout limits, including the constraints' 160 ps
  maximum transition.
- The SRAMs, which stay cells of their typical Liberty view with the
  constraints' 10% derate. Variation is only the constraints' flat derate.
- Sign-off's extraction of the top. Its parasitics on hand came from an
  earlier top layout, so only the tile's were used, in the func sessions.
- Whether the flat shift results change with sign-off's tile extraction (not
  run).
- Filler and tap cells, which have no Liberty cell and are left as black boxes.
