Releases 1.3 and 1.3.1 (runs 19 and 20)
=======================================

Release 1.3 is a full-layer revision of both levels that adds spare-cell clusters and leaves the
function as it is. Release 1.3.1 is a metal-only ECO on the routed 1.3 top that adds STATUS[4]
stream_stalled with those spares. Both are built from commit 7192f2e by one ``make -j3 signoff``
from a fresh clone with an empty build folder (run 20). Run 19 is the working build on which the
ECO was first signed off, and whose failures changed the commit.

Spare cells
-----------

A cluster holds two SDFHx1, two INVx1, two NAND2xp5, two NOR2xp33, an AOI21xp5, an AOI22xp5, an
AO22x1 and a BUFx4, all RVT, with a TIEHIx1 and a TIELOx1 (14 cells). The kit has no 2:1 mux, so the
cluster's mux is the AO22, which takes one of the inverters on its select. ``flow/spare_cells.tcl``
inserts the clusters after the spread placement that the scan stitch uses, legalizes them and locks
them, so the timing-driven placement works round them. The stitch then takes the spare flops into
the chains like every other flop, with SE on scan_en and D on the cluster's tie-low net. The gates
and ties are dont_touch, so no repair touches them.

The tile takes a 4 x 4 grid over its core, 16 clusters at a pitch of 19.1 um. The top bins its own
cells in squares of 28 um and puts a cluster at the centre of gravity of every bin with 8 cells or
more. Bins of 30 um with 10 cells, the first trial, gave 54 clusters but left the hub's feed
registers beside the tiles' pins 51 and 67 um from the next cluster. Bins of 25 um with 5 cells
gave 81 clusters. The 28 um bins give 58:

============================================ ================= ==================
Figure                                       xte_tile          xte_top
============================================ ================= ==================
clusters (minimum)                           16 (16)           58 (30)
spare cells                                  224               812
spare flops, clk / aclk                      32 / 0            110 / 6
nearest neighbour, worst (limit)             19.4 um (25)      34.5 um (45)
own cells' distance to a cluster, worst      19.1 um (25)      41.1 um (45)
clusters serving each region                 n/a               registers 7, hub 49, kernel 11,
                                                               capture 10, feeder and drain 34
============================================ ================= ==================

The floorplan and scan check reads these on each routed level (``make checks``), and
``make spares-selftest`` shows it failing on a cluster without its gates, a cluster moved 100 um,
pins on the wrong tie and the top without clusters in its register region. The pictures
``xte_tile_spares.png`` and ``xte_top_spares.png`` mark the spares in red.

The ECO of release 1.3.1
------------------------

``make stall-eco`` runs ``flow/xte_top/stall_eco.tcl`` on the routed 1.3 top with the connection
list ``eco/stall_spares.tcl``. The list finds the base signals by register name, and each spare as
the nearest free spare of its kind to the signal it serves. The RTL gives::

    stream_stalled <= rst_n & (valid_seen & ~ready_seen | stream_stalled & ~start_accepted)
    status_stalled <= stream_stalled
    s_axi_rdata[4] <= old D | STATUS read select & status_stalled

In the first version (run 19) every gate sat in the kernel port's cluster, and the QN nets of
start_request, start_seen and running ran up to 166 um to it. Sign-off's electrical check failed on
16 pins at SS (spare_40_nor2_0/A 352.8 ps against 160), the case of review finding S3. The list
now builds the accepted start beside its registers and carries it on spare BUFx4s:

=========================== ==================================== ===================================
Cluster                     Spares                               Logic
=========================== ==================================== ===================================
spare_23, by start_seen     inv_1, nor2_0, buf_0                 request = start_request and not
                                                                 start_seen, carried
spare_28, by running        nand2_0, inv_1, buf_0                accepted = request and not running,
                                                                 carried
spare_40, by valid_seen     flop_1 (clk), inv_1, nor2_1,         the flag and its next state, and the
                            aoi21_0, mux_0, buf_0                buffer into the crossing
spare_21, by s_axi_rdata[4] flop_0 (aclk)                        status_stalled, stored inverted
spare_22, by s_axi_rdata[4] mux_0                                the AO22: old bit or select and
                                                                 status_stalled
=========================== ==================================== ===================================

That is 2 flops and 12 gates from 5 clusters, against the plan's 6 to 8 gates from 2. The core reset
is tapped on the repeater net2074 19.4 um from its spare, and the read select on net3202, an HB1
3.6 um away. The crossing from spare_40_flop_1 to spare_21_flop_0 reads +12.0 ps of hold at FF with
minimum RC on the global routes, so no spare delay was needed.
