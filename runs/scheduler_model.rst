Gather scheduler model on the workload tile
===========================================

The cycle-level model of the gather scheduler in ``fpi_top`` was run on the workload tile to set the number of partial-sum slots and the depth of the request window before the RTL is written. The tile is the one in ``tests/cases/workload`` (seed 1): 1,024 uniformly spread coarse points grouped by cell, whose features are already loaded, and 1,024 uniformly spread dense points, with the result ready held high. The neighbour records and scan lengths come from the reference model.

::

   python3 -m model.scheduler
   python3 -m model.scheduler --round-trip 9 --search-latency 30

The model follows these rules:

* The search spends ``max(1, largest of the eight cell counts)`` cycles on a point with no bubble. The first scan starts in cycle 0, in which the first dense point is accepted, and each record reaches the neighbour FIFO 20 cycles after its scan ends.
* The window holds the next W points that still have requests to issue. A point leaves it once every request of its four beats has been issued.
* Slots are allocated in beat order, one per beat, to beats of points in the window. A slot is reused in the cycle in which its beat is sent.
* Each slice takes one request per cycle, the oldest beat first. Gathers of weight 0 are left out, and no feature write contends.
* A beat can be sent 7 cycles after its last request was issued, and beats leave one per cycle in order.
* ``dense_cycles`` is the cycle in which the last result beat is accepted.

Results
-------

The search alone needs 4.07 cycles a point on this tile, a little under the 4.2 estimated in the specification's throughput section, and fewer points than the uniform 9 in 16 have two gathers in one slice, because points that arrive together in a cell are spread over the four slices.

::

   seed 1, 1024 points, scan 4171 cycles (4.07 a point), 493 points with two gathers in one slice
   round trip 7, search latency 20, neighbour fifo unbounded, window release when issued

``dense_cycles`` against the limit of 5,120, with the nominal round trip of 7 cycles and a search latency of 20 cycles:

=====  =====  =====  =====  =====  =====  =====
Slots  W = 1  W = 2  W = 3  W = 4  W = 6  W = 8
=====  =====  =====  =====  =====  =====  =====
8      6,190  5,194  5,194  5,194  5,194  5,194
12     6,190  4,634  4,521  4,521  4,521  4,521
16     6,190  4,589  4,335  4,329  4,329  4,329
20     6,190  4,584  4,263  4,249  4,248  4,248
24     6,190  4,584  4,229  4,217  4,217  4,217
32     6,190  4,584  4,221  4,215  4,215  4,215
=====  =====  =====  =====  =====  =====  =====

The same with a round trip of 9 cycles and a search latency of 30, which stand for losses in the RTL that the model leaves out:

=====  =====  =====  =====  =====  =====  =====
Slots  W = 1  W = 2  W = 3  W = 4  W = 6  W = 8
=====  =====  =====  =====  =====  =====  =====
8      6,382  5,764  5,764  5,764  5,764  5,764
12     6,202  4,795  4,755  4,755  4,755  4,755
16     6,202  4,613  4,419  4,416  4,416  4,416
20     6,202  4,597  4,305  4,295  4,295  4,295
24     6,202  4,596  4,255  4,239  4,236  4,236
32     6,202  4,596  4,233  4,227  4,227  4,227
=====  =====  =====  =====  =====  =====  =====

Eight slots cover only the round trip and hold the unit at about 5.1 cycles a point, which misses the limit. A window of one point serialises every pair of gathers in one slice.

Choice
------

The configuration must stay at least 10% below the limit (4,608 cycles) in both tables. The smallest that does is 16 slots with a window of three points, at 4,335 cycles (4.23 a point) and 4,419 in the second table. Twelve slots reach 4,755 in the second table, and a window of two points reaches 4,613. The window of four points first estimated in the specification gives 4,329, so the fourth point buys 6 cycles. The choice holds on four further seeds:

====  =====  ===============  ===============  ===============
Seed  Scan   16 slots, W = 2  16 slots, W = 3  12 slots, W = 3
====  =====  ===============  ===============  ===============
1     4,171  4,589 / 4,613    4,335 / 4,419    4,521 / 4,755
2     4,255  4,455 / 4,485    4,305 / 4,360    4,446 / 4,678
3     4,397  4,484 / 4,501    4,446 / 4,458    4,465 / 4,680
4     4,369  4,506 / 4,531    4,410 / 4,422    4,478 / 4,696
5     4,231  4,438 / 4,470    4,270 / 4,336    4,442 / 4,671
====  =====  ===============  ===============  ===============

Each entry gives the nominal figure and the figure with the longer round trip and search latency.

The window must release a point when its last request is issued. If a point stays in the window until its last beat is sent (``--release sent``), 16 slots need a window of five points (4,329 and 4,416), and four points give 4,520 and 4,747.

The neighbour FIFO was unbounded in the tables. With ``--fifo``, which counts the records still in the search after their scan as well as those in the FIFO, 12 records give the unbounded figures for 16 slots and a window of three, 8 records give 4,357 and 6 records give 4,627.

Not checked
-----------

Feature writes contending with gathers, gathers held in a slice, gaps in the dense stream, a result ready that drops, tiles other than the workload tile, and ``MULTIPLIERS`` at 8 are not modelled. The search latency and the margin figures are estimates. The figure that counts is the ``dense_cycles`` that the testbench measures on the RTL.
