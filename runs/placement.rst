Placement of the three levels
=============================

Each level was synthesized, floorplanned, placed globally with timing, repaired and legalized by ``make place-<level>``, with the partitions placed first and the top placed on their abstracts. Timing is setup at the SS corner from the level's own ``constraints/<level>_func.sdc`` (5% derate, 28 ps uncertainty), with ideal clocks and placement parasitics, since no clock tree is built yet. Hold is not checked at this stage.

=================================  ==========  ==========  ==========
Figure                             fpi_slice   fpi_search  fpi_top
=================================  ==========  ==========  ==========
Cells after synthesis              9,556       33,936      27,541
Cells after placement              10,310      33,385      30,302
Flops (all scan flops)             1,786       6,144       7,254
Clock gates                        17          73          65
SLVT share                         0.0%        0.1%        1.0%
WNS after global placement (ps)    +44.6       -4.8        -275.1
WNS after placement (ps)           +41.5       +21.1       +4.7
TNS after placement (ps)           0           0           0
Slew or capacitance violations     0           0           45
Runtime, global placement (s)      60          210         221
Runtime, placement (s)             15          32          86
=================================  ==========  ==========  ==========

The top also holds four flops with asynchronous reset in its two reset synchronizers, which are not scanned. Cell counts exclude taps and end caps. Each level has four scan chains of equal length within one flop (446 and 447 in a slice, 1,536 in the search partition, 1,813 and 1,814 at the top), traced from ``scan_in`` to ``scan_out`` on the placed databases.

Worst paths after placement:

=========  =========  ======  ==================================================================================
Level      Slack      Stages  Path
=========  =========  ======  ==================================================================================
slice      +41.5 ps   19      ``u_products.minus_one[1]`` to ``u_products.products[47]``
search     +21.1 ps   20      ``u_weight.operand[36]`` to ``u_weight.multiply[1].u_product.part[16]``
top        +4.7 ps    13      port ``m_result_tready`` to ``u_gather.pending[29]``
=========  =========  ======  ==================================================================================

Top RTL paths
-------------

The first placement of the top missed by 472 ps after global placement and by 392.6 ps after repair, with 2,993 failing endpoints. Three groups of paths were too long in the RTL:

=====================================================  =========  ======  ==========
Path                                                   Slack      Stages  Endpoints
=====================================================  =========  ======  ==========
port ``s_dense_tvalid`` to ``u_registers.counter``     -472 ps    23      61
``u_gather.g_request[3].read_pointer`` to slot sums    -398 ps    28      2,980
``u_gather.rotation`` to ``u_gather.g_request``        -285 ps    31      366
=====================================================  =========  ======  ==========

A counter incremented from a stream handshake that arrives 420 ps into the cycle, and a slot sum selected through the return FIFO's read pointer in the same cycle as the addition, cannot meet 937 ps. The top's RTL then registers the lane choice a cycle ahead and keeps the counter increments apart from the port handshakes. With it the top reads -275.1 ps after global placement and +4.7 ps after repair.

Scan enable
-----------

``scan_en`` drives every scan flop, and ``repair_design`` left it unbuffered, because it skips nets that case analysis holds constant. The search partition showed 6,218 slew violations, with 48.9 ns at the ``SE`` pins. ``flow/place.tcl`` now releases the case analysis of ``test_mode`` and ``scan_en`` while the design is repaired, and the slice and the search partition have no slew, capacitance or fanout violation left.

Open items
----------

``check_placement`` fails at the top on two end caps, ``PHY_EDGE_ROW_332_east_2_Left_692`` and ``PHY_EDGE_ROW_376_east_2_Left_0`` at 114.858 um east. The west-channel blockage (0 to 125.778 um east, 91.032 to 103.008 um north) covers part of rows 332 and 376, which are kept, so the end caps at the hub's west edge stand inside it. ``make place-fpi_top`` therefore stops, and the top's figures above come from ``flow/place.tcl`` run with that check made non-fatal.

The top has 45 slew violations left, up to 501 ps against 320 ps. They are on wires from the hub to output buffers and input registers that placement put in the rows of the south margin, nearest to the west-edge pins, and on scan hops to those cells. None was seen in the partitions.
