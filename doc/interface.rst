Interface of the feature-propagation interpolation unit
=======================================================

The unit is ``fpi_top``. It takes one tile of coarse points with their features on the load stream, then the dense points of that tile on the dense stream, and returns four result beats for each dense point. All core logic runs on ``clk``. The AXI4-Lite port and its registers run on ``axil_clk``, which the unit divides from ``clk`` and exports as the phase signal ``axil_phase``. This document states what is seen at the ports and registers of the top and of its two partitions, ``fpi_search`` and ``fpi_slice``.

Numbers are decimal unless written as ``0x``. A transfer on a stream or handshake port takes place on a rising edge of its clock at which both ``valid`` and ``ready`` are 1. A cycle is a ``clk`` cycle unless stated otherwise.

Top-level ports
---------------

Clocks, resets and test
^^^^^^^^^^^^^^^^^^^^^^^

=================  =========  =====  ==========================================================
Port               Direction  Width  Function
=================  =========  =====  ==========================================================
``clk``            in         1      core clock, 937 ps in mode ``func``, 10 ns in mode ``shift``
``rst_n``          in         1      core reset, active low, asynchronous
``axil_rst_n``     in         1      AXI4-Lite reset, active low, asynchronous
``test_mode``      in         1      0 in function; 1 selects ``clk`` for every register
``scan_en``        in         1      0 in function; 1 shifts the scan chains
``scan_in``        in         24     scan chain inputs
``scan_out``       out        24     scan chain outputs
``axil_phase``     out        1      1 in the core cycle that ends with a rising edge of ``axil_clk``
=================  =========  =====  ==========================================================

Scan chains 0 to 3 belong to the top's own logic, chains 4 to 7 to ``u_search`` and chains ``8 + 4s`` to ``11 + 4s`` to ``u_slice<s>``. Every chain starts and ends on a register clocked by ``clk`` when ``test_mode`` is 1. The scan flops of ASAP7 have an inverting output, so a chain may invert the data shifted through it. ``test_mode`` and ``scan_en`` must be held at 0 in function and are not timed against ``clk`` there.

Dense stream
^^^^^^^^^^^^

====================  =========  =====  =======================================
Port                  Direction  Width  Function
====================  =========  =====  =======================================
``s_dense_tdata``     in         32     ``x`` in 7:0, ``y`` in 15:8, ``z`` in 23:16, tag in 31:24
``s_dense_tlast``     in         1      last dense point of the tile
``s_dense_tvalid``    in         1
``s_dense_tready``    out        1
====================  =========  =====  =======================================

Load stream
^^^^^^^^^^^

===================  =========  =====  ===========================================
Port                 Direction  Width  Function
===================  =========  =====  ===========================================
``s_load_tdata``     in         128    four coordinate words, or 16 feature channels
``s_load_tuser``     in         1      0 for a coordinate beat, 1 for a feature beat
``s_load_tlast``     in         1      last beat of a section
``s_load_tvalid``    in         1
``s_load_tready``    out        1
===================  =========  =====  ===========================================

Result stream
^^^^^^^^^^^^^

=====================  =========  =====  ==============================================
Port                   Direction  Width  Function
=====================  =========  =====  ==============================================
``m_result_tdata``     out        128    16 INT8 channels, channel ``16g + k`` in bits ``8k+7:8k``
``m_result_tuser``     out        8      tag of the dense point
``m_result_tlast``     out        1      last beat of the tile
``m_result_tvalid``    out        1
``m_result_tready``    in         1
=====================  =========  =====  ==============================================

AXI4-Lite
^^^^^^^^^

The port is an AXI4-Lite slave on ``axil_clk`` with 32-bit data and an 8-bit byte address. Protection signals are not implemented.

====================  =========  =====
Port                  Direction  Width
====================  =========  =====
``s_axil_awaddr``     in         8
``s_axil_awvalid``    in         1
``s_axil_awready``    out        1
``s_axil_wdata``      in         32
``s_axil_wstrb``      in         4
``s_axil_wvalid``     in         1
``s_axil_wready``     out        1
``s_axil_bresp``      out        2
``s_axil_bvalid``     out        1
``s_axil_bready``     in         1
``s_axil_araddr``     in         8
``s_axil_arvalid``    in         1
``s_axil_arready``    out        1
``s_axil_rdata``      out        32
``s_axil_rresp``      out        2
``s_axil_rvalid``     out        1
``s_axil_rready``     in         1
====================  =========  =====

Every ready and every valid output is driven from a register, gated low while its domain is in reset (see Resets).

Each stream passes through a register stage of two entries, which takes a transfer in every cycle. A stream input drives only the registers of its stage, and a stream output is driven only from them. The stage adds one cycle of latency in the direction of its stream. A load beat or a dense point enters the logic behind the stage on the edge after its transfer, and a result beat is presented on ``m_result`` on the edge after the logic has formed it.

Tile protocol
-------------

A tile is a load section pair on the load stream followed by the tile's dense points on the dense stream. The coordinate section comes first. Each of its beats has ``s_load_tuser`` at 0 and holds four coordinate words, word ``j`` in bits ``32j+31:32j``. A word holds ``x`` in 7:0, ``y`` in 15:8, ``z`` in 23:16 and a valid bit in 31. Bits 30:24 are ignored. Words without the valid bit are dropped and take no index. Coarse point ``i`` is the ``i``-th valid word of the section, counted from word 0 of the first beat. The section ends with the beat that has ``s_load_tlast`` at 1. A tile of ``N`` points (0 to 1,024) normally uses ``ceil(N/4)`` beats, and an empty tile is one beat with no valid word.

The feature section follows when ``N`` is at least 1. Beat ``4i + g`` holds channels ``16g`` to ``16g + 15`` of point ``i``, channel ``16g + k`` in bits ``8k+7:8k`` as a signed INT8, with ``s_load_tuser`` at 1 and ``s_load_tlast`` on its last beat, which is beat ``4N - 1``. An empty tile has no feature section, and the next beat on the load stream belongs to the next tile.

Points arrive grouped by cell of the 8x8x8 grid (cell coordinate ``coord[7:5]`` on each axis). The order of the cells is free. A point whose cell already appeared earlier in the section, with another cell in between, is dropped and sets ``CELL_ORDER``. The cell's parity is ``{cz[0], cy[0], cx[0]}``, and at most 256 points of one parity are stored. A point past that is dropped and sets ``PARITY_FULL``. The order rule is checked first, so a point sets at most one of the two flags. A point dropped for ``CELL_ORDER`` leaves the current cell unchanged, while a point in order opens its cell even when it is then dropped for ``PARITY_FULL``. A dropped point still takes its index, so its feature beats are expected and written, but it is never chosen as a neighbour. A section holds at most 1,024 valid words. Valid words past the 1,024th are dropped, take no index and set ``TILE_FULL`` alone.

Once the coordinate section has been written, the tile's dense points are accepted. A dense point may be accepted while the feature section is still loading. A gather of point ``i`` waits until all four feature beats of point ``i`` have been written to its slice, so a dense point whose neighbours are not yet written waits, and its result comes out in order when they are. The last dense point of the tile has ``s_dense_tlast`` at 1. Every tile has at least one dense point.

The tile ends when all three of these hold: the last result beat of the tile has been sent, the feature section has ended (or the tile is empty), and every feature write of the tile has been performed in its slice. Only then is the written state cleared, and only then is the next tile's coordinate section accepted. When the last result beat is the last of the three to hold, the tile ends on the second edge after that beat is taken, and the first beat of the next tile can be accepted on the third. When the feature writes are the last condition, the tile ends at most seven edges after the section's last beat is taken. ``s_load_tready`` is 0 from the end of the feature section until the tile ends, and ``s_dense_tready`` is 0 from the last dense point until the next tile's coordinate section has been written.

Malformed load sections
^^^^^^^^^^^^^^^^^^^^^^^

Section boundaries are set by ``s_load_tlast`` alone. A beat whose ``s_load_tuser`` differs from its section's value is taken as a beat of that section and sets ``LOAD_USER``. A feature section with more than ``4N`` beats drops the beats past ``4N`` and sets ``FEATURE_LENGTH``. A feature section that ends before ``4N`` beats sets ``FEATURE_LENGTH``, and the points that have not received all four beats then count as written, so their gathers read whatever the feature memories hold at their addresses. The tile then ends as usual. No malformed input stops the unit.

Results
-------

For each dense point ``q`` the lower cell of the neighbourhood on each axis is ``b = min(6, max(0, q - 16) >> 5)``, and the neighbourhood is cells ``b`` and ``b + 1`` on each axis, eight cells, one of each parity. The candidates are the stored coarse points in those cells. Squared distance is ``(qx - px)^2 + (qy - py)^2 + (qz - pz)^2``, 18 bits.

The three nearest candidates are chosen by ascending squared distance. Between equal distances the earlier candidate wins, where candidates are compared by their position in the scan: first by their slot within their parity bank (the order in which they arrived within their cell), then by the parity bank number ``{cz[0], cy[0], cx[0]}``, lower first. The reference model states this order exactly.

Let the chosen distances be ``d1 <= d2 <= d3``. Weights are 9-bit values out of 256:

==========  ========================================================================================
Candidates  Weights
==========  ========================================================================================
3           ``P1 = d2 d3``, ``P2 = d1 d3``, ``P3 = d1 d2``, ``S = P1 + P2 + P3``.
            If ``S > 0``: ``w1 = floor(256 P1 / S)``, ``w2 = floor(256 P2 / S)``, ``w3 = 256 - w1 - w2``.
            If ``S = 0`` and ``d3 > 0``: ``w1 = w2 = 128``, ``w3 = 0``.
            If ``d1 = d2 = d3 = 0``: ``w1 = w2 = 85``, ``w3 = 86``.
2           If ``d1 + d2 > 0``: ``w1 = floor(256 d2 / (d1 + d2))``, ``w2 = 256 - w1``. Otherwise ``w1 = w2 = 128``.
1           ``w1 = 256``.
0           no weights; the result is 0 on every channel
==========  ========================================================================================

For a point with at least one candidate the weights sum to exactly 256. Channel ``c`` of the result is ``r = (w1 f1[c] + w2 f2[c] + w3 f3[c] + 128) >> 8`` with an arithmetic shift, where ``fk[c]`` is the signed feature of the ``k``-th chosen point. The sum lies in -32,768 to 32,512, so ``r`` always lies in -128 to 127 and no saturation is needed. A constant feature field is returned unchanged.

Each dense point gives four result beats in the order of the dense points, beat ``g`` holding channels ``16g`` to ``16g + 15``. ``m_result_tuser`` carries the point's tag on all four, and ``m_result_tlast`` is 1 on beat 3 of the tile's last point. ``m_result_tvalid`` stays 1 until the beat is taken, with data and tag unchanged.

Registers
---------

Registers are 32 bits wide at word addresses. The two low address bits are ignored. A read of an unmapped address returns 0, and a write to it is ignored. Every response is OKAY (``bresp`` and ``rresp`` 0). ``wstrb`` is ignored, so every write is a full word. Reads have no side effect. Counters count in the core domain, wrap at 2^32, and are cleared by a core reset or by ``CLEAR_COUNTERS``.

=======  ==================  ======  =========================================================
Offset   Name                Access  Contents
=======  ==================  ======  =========================================================
0x00     ``ID``              RO      ``0x4650_1001``: bits 31:16 ``0x4650``, bits 15:8 ``MULTIPLIERS`` (16), bits 7:0 revision 1
0x04     ``CONTROL``         WO      bit 0 ``CLEAR_COUNTERS``: writing 1 clears the four counters. Reads return 0.
0x08     ``STATUS``          RO/W1C  see below
0x0C     ``TILE_COUNT``      RO      tiles ended
0x10     ``DENSE_COUNT``     RO      dense points accepted
0x14     ``RESULT_COUNT``    RO      dense points whose last result beat has been sent
0x18     ``BUSY_CYCLES``     RO      cycles from the acceptance of a tile's first coordinate beat until the tile ends
=======  ==================  ======  =========================================================

``STATUS``:

=====  ==================  ======  ==============================================================
Bit    Name                Access  Meaning
=====  ==================  ======  ==============================================================
0      ``TILE_ACTIVE``     RO      the tile's first coordinate beat has been accepted and the tile has not ended
1      ``DENSE_OPEN``      RO      rises with ``s_dense_tready`` once the coordinate section is written, and falls on the edge on which the tile's last dense point is accepted
2      ``IN_RESET``        RO      the core is in reset (the core reset has not yet been released everywhere)
8      ``CELL_ORDER``      W1C     a point was dropped because its cell appeared again
9      ``PARITY_FULL``     W1C     a point was dropped because its parity already held 256 points
10     ``FEATURE_LENGTH``  W1C     a feature section had more or fewer than ``4N`` beats
11     ``LOAD_USER``       W1C     a load beat had the wrong ``s_load_tuser`` for its section
12     ``TILE_FULL``       W1C     a coordinate section held more than 1,024 valid words
=====  ==================  ======  ==============================================================

Sticky bits are set in the core domain and hold until a write of 1 to the bit or a core reset. A flag is set after the transfer of the beat that causes it, for a coordinate beat before ``DENSE_OPEN`` rises and for a feature beat before the tile ends. Its exact cycle is free. An event and a clearing write in the same cycle leave the bit set.

AXI4-Lite against the core
^^^^^^^^^^^^^^^^^^^^^^^^^^

``axil_clk`` has half the rate of ``clk`` and rises at the end of every core cycle in which ``axil_phase`` is 1. The AXI4-Lite side and the core exchange data over ordinary synchronous paths. The core acts on a write (``CLEAR_COUNTERS``, a W1C) exactly once, in the core cycle that ends with the ``axil_clk`` edge after the write's data phase is complete. A write whose data phase is complete acts once, on its own edge, even when ``axil_rst_n`` asserts before that edge. A read returns the core state as it stood before the ``axil_clk`` edge on which its address is accepted. A counter counts an event on the edge of its transfer, or of the tile's end, so a read includes the events of earlier edges and not those of that edge. An event in the same core cycle as a clearing action survives it (for a counter, the count after the clear is 1). Write and read channels are independent, and the order of a read and a write in flight together is free.

The port accepts one write and one read at a time. ``awready`` and ``wready`` rise together once both address and data are valid, and ``bvalid`` follows in the next ``axil_clk`` cycle. ``arready`` accepts an address and ``rvalid`` follows in the next ``axil_clk`` cycle. A new address is accepted only after the previous response has been taken.

Clocks, resets and modes
------------------------

``axil_clk`` is ``clk`` divided by two inside the top and is synchronous to it. In mode ``shift`` (``test_mode`` 1), a clock multiplexer replaces ``axil_clk`` by ``clk``, so every register shifts at the ``clk`` rate.

Each reset input has its own synchronizer on its own clock. Its first output asserts asynchronously with the input and releases two clock edges after the input does. This output only gates the domain's external handshakes. Two further registers on the domain's running clock derive the synchronous reset of every register of the domain, so reset asserts and releases on clock edges and never reaches a register of the other domain asynchronously. The partitions receive the core reset registered by the top and register it again at their port.

==========================  ==========================================================================================
Event                       Behaviour
==========================  ==========================================================================================
``rst_n`` asserted alone    ``s_dense_tready``, ``s_load_tready`` and ``m_result_tvalid`` fall at once. Every core register, both partitions' included, is cleared within 6 cycles: tiles in progress, results, counters and sticky bits are lost. The AXI4-Lite port, ``axil_clk`` and ``axil_phase`` keep running. Reads return the core registers' reset values (``STATUS`` reads ``IN_RESET``), and writes are completed with OKAY and have no effect on the core.
``rst_n`` released          The readies rise only when every level is out of reset, at most 10 cycles after the release. Returns from the slices are discarded while any level is in reset. The unit then waits for a coordinate section.
``axil_rst_n`` asserted     ``s_axil_awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` fall at once. Transactions in flight are lost. The core keeps running, and its counters and sticky bits keep their values.
``axil_rst_n`` released     The AXI4-Lite port accepts transfers from the fifth ``axil_clk`` edge after the release.
Both asserted together      Both of the above. In addition, the divider is held clear while both resets are asserted. From the fourth ``clk`` edge after the second assertion, ``axil_clk`` stays low and ``axil_phase`` is 0. When the first of the two is released, the divider restarts from phase 0 and ``axil_clk`` next rises on the fourth ``clk`` edge after the release. The AXI4-Lite registers are cleared on the edges that follow, before the port accepts a transfer.
==========================  ==========================================================================================

Minimum reset lengths, which cover the synchronizers, the reset registers of the partitions and the 7-cycle gather pipeline:

=====================  ====================================================================
Reset                  Minimum length
=====================  ====================================================================
``rst_n`` alone        16 ``clk`` cycles
``axil_rst_n`` alone   8 ``axil_clk`` cycles (16 ``clk`` cycles)
Both together          20 ``clk`` cycles from the later assertion: 16 for the core, and 4 for the joint reset to reach the divider
=====================  ====================================================================

Resets that overlap for less than this are allowed. Each then needs its own minimum length, the divider may give one more ``axil_clk`` edge after the first release, and ``axil_phase`` marks every ``axil_clk`` edge throughout.

In mode ``func`` ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1 and every register, the AXI4-Lite ones included, is clocked by ``clk`` at 10 ns. Clock gates pass the clock while ``scan_en`` is 1.

Partition ports
---------------

Every partition input is captured by a register at the partition's edge, and every partition output is driven from a register. Handshakes use ``valid`` and ``ready`` as above, and the sender may use the incoming ``ready`` in the same cycle. Both partitions have ``clk``, ``rst_n`` (registered core reset from the top, active low, synchronous), ``test_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

``fpi_search``
^^^^^^^^^^^^^^

=======================  =========  =====  ==================================================================
Port                     Direction  Width  Function
=======================  =========  =====  ==================================================================
``coord_valid``          in         1
``coord_ready``          out        1      0 while the grid table is cleared or a tile's dense points are in progress
``coord_keep``           in         1      the beat carries a point
``coord_last``           in         1      end of the coordinate section
``coord_x``              in         8
``coord_y``              in         8
``coord_z``              in         8
``coord_cell_error``     out        1      one-cycle pulse: a point was dropped because its cell appeared again
``coord_parity_error``   out        1      one-cycle pulse: a point was dropped because its parity was full
``dense_valid``          in         1
``dense_ready``          out        1      0 until the coordinate section is written
``dense_last``           in         1
``dense_x``              in         8
``dense_y``              in         8
``dense_z``              in         8
``dense_tag``            in         8      returned unchanged on ``nbr_tag``
``nbr_valid``            out        1
``nbr_ready``            in         1
``nbr_last``             out        1      neighbours of the tile's last dense point
``nbr_tag``              out        8
``nbr_index0``           out        10     nearest candidate
``nbr_weight0``          out        9
``nbr_index1``           out        10     second nearest
``nbr_weight1``          out        9
``nbr_index2``           out        10     third nearest
``nbr_weight2``          out        9
=======================  =========  =====  ==================================================================

The top sends one coordinate beat for each valid word, with ``coord_keep`` 1, and marks the section's last valid word with ``coord_last``. A coordinate section without a valid word is one beat with ``coord_keep`` 0 and ``coord_last`` 1. The search numbers the kept beats from 0 as the coarse point index. A missing candidate has weight 0 and index 0. A candidate that exists can also have weight 0 (a point coincident with the nearest), and its gather can be left out, because its product is 0. Neighbour records leave in the order of the dense points. After the neighbours of the tile's last dense point have left its scan, the search clears its grid table (64 cycles) and then raises ``coord_ready``.

``fpi_slice``
^^^^^^^^^^^^^

Slice ``s`` holds the features of points ``i`` with ``i[1:0] = s`` at address ``i[9:2]``, one macro for each group of 16 channels. ``MULTIPLIERS`` is 16.

===================  =========  ====================  ==============================================================
Port                 Direction  Width                 Function
===================  =========  ====================  ==============================================================
``wr_valid``         in         1
``wr_ready``         out        1                     the write queue can take a write
``wr_addr``          in         8                     point ``i[9:2]``
``wr_group``         in         2                     macro (group of 16 channels)
``wr_data``          in         128                   16 channels, channel ``16g + k`` in bits ``8k+7:8k``
``wr_done``          out        1                     one-cycle pulse for each write performed in its macro, in the order of acceptance
``req_valid``        in         1
``req_ready``        out        1
``req_addr``         in         8
``req_group``        in         2
``req_weight``       in         9                     0 to 256
``ret_valid``        out        1                     one beat for each accepted request, in the order of acceptance
``ret_data``         out        ``16 * MULTIPLIERS``  product ``k`` (signed 16 bits, weight times channel ``16g + k``) in bits ``16k+15:16k``
===================  =========  ====================  ==============================================================

``ret_`` has no ready, and the top must take every beat. A request accepted on edge ``n`` returns on edge ``n + 3`` when no write contends for its macro: the macro is addressed on edge ``n + 1``, its data registered on edge ``n + 2`` and the products registered on edge ``n + 3``, which drive ``ret_``. Together with the top's request register, its return register, the partial-sum slot and the sum register, the round trip is 7 cycles.

In the base revision a write always wins its macro over a gather. A gather that loses is held inside the slice, and later gathers wait behind it, so the slice returns products in the order it accepted requests. A write and a gather on one macro in the same cycle therefore complete in the order write, then gather. Within one tile they never share an address, because a gather of a point is issued only after its writes are done. With ``MULTIPLIERS`` at 8 a request would return two beats of 8 products, lower channels first, and the slice would accept a request at most every second cycle. The built design uses 16.

Bank arbitration in the ECO revision
""""""""""""""""""""""""""""""""""""

The ECO revision changes only which request a macro takes when the write at the head of the write queue and the oldest pending gather need the same macro on the same edge. Every other statement of this document holds in both revisions. Both revisions return the same data on every port of the top and of the slice, apart from the case of one address described below, and the ``ID`` register reads the same value, because the change lies inside the slices. Only the cycles of writes and gathers differ.

The write queue holds at most eight writes, in the order of acceptance, and the head is the oldest of them. A write accepted on edge ``n`` takes part in the arbitration from edge ``n + 2``, and a gather accepted on edge ``n`` from edge ``n + 1``, as in the base revision. The gather of an arbitration is the oldest held gather, or the gather accepted on the edge before when none is held. The rule reads two values at each arbitration edge ``e``:

==============  ================================================================================================
Value           Definition
==============  ================================================================================================
occupancy       writes accepted on edge ``e - 2`` or earlier and not performed on an edge before ``e``. It counts the head, and not the write accepted on edge ``e - 1``. It is the queue's occupancy register.
age             arbitrations that the present head has lost, a 5-bit register. It is 0 on the head's first arbitration edge. It is cleared by the core reset, cleared on every edge on which the head write is performed or the queue has no head, and otherwise increased by one.
==============  ================================================================================================

The head is forced when the occupancy is 6 or more, or when the age is 31. The two conditions are ORed, and neither takes precedence: an edge on which both hold gives the same outcome as either alone, and the age is cleared as on any write. The outcome of an arbitration edge is:

==============================================================  ================  ================
Requests on edge ``e``                                          Base revision     ECO revision
==============================================================  ================  ================
a write or a gather alone, or the two on different macros       both performed    both performed
write and gather on one macro, head forced                      write             write
write and gather on one macro, head not forced                  write             gather
==============================================================  ================  ================

A gather that loses is held, and later gathers wait behind it, as in the base revision. A write that loses stays at the head, and the writes behind it wait, even those for other macros. The age therefore belongs to the head alone, and one counter serves the whole queue. A write that reaches the head after waiting behind others starts at age 0, so "has waited 32 cycles" counts the cycles at the head. A write loses at most 31 arbitrations and is performed on its 32nd arbitration edge, on which its age is 31. Because an age of 31 always forces the head, the counter never passes 31 and needs no saturation. A queue of six always gives up its head and at most one write joins it on each edge, so the occupancy never exceeds 6 at an arbitration.

A write accepted on edge ``n`` is performed on edge ``n + 162`` at the latest, and ``wr_done`` is then 1 in the cycle after that edge. At most five writes stand ahead of it. With five, the occupancy is 6 on edge ``n + 2`` and the first of them is performed there. From edge ``n + 3`` the four others leave at most 32 edges apart, and the write itself is then performed on its 32nd arbitration edge at the latest (3 + 4 x 32 + 31 = 162). A write with no write ahead of it on its first arbitration edge is performed on edge ``n + 33`` at the latest. A gather loses its macro only to a forced head.

Through the top neither condition is met. The top offers each slice a different group on consecutive cycles, and a gather is held only behind a forced head, so a head write that loses an arbitration finds its macro free on the next edge. A slice receives a point's four writes on consecutive cycles and then none for at least 12 cycles, so its queue drains between points. The conditions are reached only by traffic at the slice's own ports.

The order rules of the base revision stay as they are. ``wr_done`` pulses in the order of acceptance and ``ret_`` returns in the order of acceptance. A gather reads the word that the writes performed on earlier edges have left, so a write and a gather on one macro at one edge complete in the order gather, then write, unless the head is forced, and a gather of an address whose write is still waiting returns the old word. The top never issues such a gather. A gather of a point waits for the ``wr_done`` pulses of all four of its writes, and the next tile's writes wait for the end of the tile, which comes only after every write of the tile has been performed. The results of the top are therefore the same in both revisions. A slice can perform a tile's last write up to 160 cycles later than in the base revision, and the end of the tile waits for it.

The examples below have writes for macro 0 and a gather for macro 0 accepted on every edge from edge 0, so a gather is presented on every edge from edge 1. A row gives the values at arbitration edge ``e`` and the ports in the cycle after it. In the first example one write is accepted on edge 0, and it is performed on its 32nd arbitration edge:

======  =========  ===  ==============  ===========  =============
Edge    Occupancy  Age  Macro 0 takes   ``wr_done``  ``ret_valid``
======  =========  ===  ==============  ===========  =============
1       0          0    gather          0            0
2       1          0    gather          0            0
3       1          1    gather          0            1
32      1          30   gather          0            1
33      1          31   write (age)     1            1
34      0          0    gather          0            1
35      0          0    gather          0            0
======  =========  ===  ==============  ===========  =============

In the second example six writes are accepted on edges 0 to 5. On edge 6 the occupancy is 5 and the gather wins. On edge 7 it is 6 and the head is forced. The next head starts at age 0, and the queue then gives up one write every 32 edges (edges 39, 71, 103, 135 and 167), the last at the bound of 162 edges after its acceptance on edge 5:

======  =========  ===  ==============  ===========  =============
Edge    Occupancy  Age  Macro 0 takes   ``wr_done``  ``ret_valid``
======  =========  ===  ==============  ===========  =============
2       1          0    gather          0            0
6       5          4    gather          0            1
7       6          5    write (queue)   1            1
8       5          0    gather          0            1
9       5          1    gather          0            0
38      5          30   gather          0            1
39      5          31   write (age)     1            1
40      4          0    gather          0            1
======  =========  ===  ==============  ===========  =============

In the third example one write is accepted on edge 0 and five more on edges 27 to 31, so the occupancy reaches 6 on the edge on which the head's age reaches 31:

======  =========  ===  ===================  ===========  =============
Edge    Occupancy  Age  Macro 0 takes        ``wr_done``  ``ret_valid``
======  =========  ===  ===================  ===========  =============
32      5          30   gather               0            1
33      6          31   write (queue, age)   1            1
34      5          0    gather               0            1
65      5          31   write (age)          1            1
======  =========  ===  ===================  ===========  =============

``ret_valid`` is 0 two edges after each edge on which the gather lost, and every later return moves by one cycle. In RTL the rule takes the collision of the head's macro with the gather's, the occupancy register, the age register with its incrementer, and a compare of each: the gather takes the macro when the two collide and the head is not forced, and otherwise the base revision's enables stand.
