Specification of the feature-propagation interpolation unit
===========================================================

The unit ``fpi_top`` interpolates the INT8 features of up to 1,024 coarse points onto the dense points of a tile. For each dense point it finds the three nearest coarse points in the 2x2x2 grid cells around it, weights them by normalized inverse squared distance and returns the weighted sum of their 64 channels. It is built in ASAP7 for a core clock of 1.067 GHz (937 ps) as three levels: one search partition, four feature slices, and the top's logic between them. The ports, the tile protocol, the results, the registers and the resets are specified in *Interface of the feature-propagation interpolation unit* and are not repeated here.

Figures marked as estimates rest on the estimated cell counts, on the typical-only views of the SRAM macros, or on both. They are replaced by measured figures as each stage of the flow runs.

Levels and data flow
--------------------

==============  =======================  =========================================================================  ============================================
Level           Instances                Function                                                                   Macros
==============  =======================  =========================================================================  ============================================
``fpi_search``  ``u_search``             grid table and coordinates banked by cell parity, eight distance lanes,    8 ``fakeram7_64x21``, 8 ``fakeram7_256x34``
                                         running-three merge, weighting
``fpi_slice``   ``u_slice0`` to          features of every fourth coarse point, one macro for each group of 16      4 ``fakeram_256x128`` in each
                ``u_slice3``             channels, write queue, ``MULTIPLIERS`` weight-by-feature multipliers
``fpi_top``                              load steering, neighbour FIFO, gather scheduler, partial-sum slots,        the five partitions
                                         rounding, control registers, clock divider and clock multiplexer
==============  =======================  =========================================================================  ============================================

The partitions are hardened separately and placed in the top as blocks. The four slices are copies of one layout, instantiated without parameter override, and are placed in four orientations. The unit holds 32 SRAM macros.

The top splits the load stream into coordinate writes for the search partition and feature writes for the slices. Point ``i`` is written to slice ``i[1:0]`` at address ``i[9:2]``, one word for each group of 16 channels. For each dense point the search partition scans the eight cells of the neighbourhood, one coordinate word per lane and cycle, and sends three (index, weight) pairs. A neighbour FIFO in the top decouples the search from the gather scheduler. The scheduler issues at most one request per slice and cycle, taken from a window of the next pending points, and allocates a partial-sum slot for each result beat. The slices return weighted products, the slots accumulate them, and a complete slot is rounded and sent in order.

A gather without contention takes 7 cycles from the top's request register to the sum register:

=====  ==============================================  ======================
Cycle  Register                                        Place
=====  ==============================================  ======================
0      request register                                hub
1      slice input register                            slice, beside its pins
2      macro address and enable captured               slice, feature macro
3      read-data register, after the group select      slice, logic region
4      product register, which drives the return pins  slice, beside its pins
5      return register                                 hub
6      partial-sum slot                                hub
7      sum and rounding register                       hub
=====  ==============================================  ======================

Each channel crossing (cycles 0 to 1 and 4 to 5) is a full cycle from a flop to a flop.

Throughput
----------

The result stream carries four beats a point, so the unit cannot run faster than four cycles a point. The search spends ``max(1, largest count)`` cycles on a point, where the count is taken over the eight cells of the neighbourhood. With 1,024 uniformly spread points a cell holds two on average, and the largest of eight counts averages about 4.2, so the search takes about 4.2 cycles a point. A point needs 12 slice requests (three neighbours of four groups each), spread over the four slices by ``index[1:0]``. A slice therefore serves three requests a point on average against its capacity of one a cycle. When two neighbours of a point sit in one slice, that slice needs eight cycles for the point, and the scheduler hides this by working on several points at once. Slots that only cover the round trip (about eight beats) leave less than one point of look-ahead and bound the unit at 5.3 cycles a point or worse (finding R2 of *Design review*).

The number of slots and the depth of the window were set by the cycle-level scheduler model before the RTL was written, as recorded in *Gather scheduler model on the workload tile*. The unit has 16 partial-sum slots and a window of at least three points. On the workload tile the model gives a ``dense_cycles`` of 4,335 (4.23 cycles a point) against the limit of 5,120 and 4,419 with a round trip of 9 cycles and a search latency of 30. The search alone needed 4.07 cycles a point on that tile. The figure that counts is the ``dense_cycles`` that the testbench measures on the RTL.

The slots are built as four banks of four, one bank for each group of 16 channels, and each bank has a single adder lane of 16 channels of 16 bits. In cycle ``t`` slice ``s`` may only be offered a gather of group ``(t + s) mod 4``, so every gather of one neighbour still takes four cycles but uncontended returns from different slices never meet in one bank. A return that meets a busy bank, which only happens after a write has delayed a gather inside a slice, is dropped and its gather issued again. Each slice holds at most six outstanding gathers, its uncontended round trip, so its hold buffer drains after contention. A slot starts from 128 in every channel, so that a complete slot is already rounded and its upper byte is the result. An entry of the window keeps its slots until its last beat is sent, so the window has five entries, which performs like the model's window of four points released at issue. The lane choice for a return is made one cycle ahead, from the return valid at the port and the next tag of that slice's outstanding queue, and registered, so that the 256-bit selects in front of the adders start from flops. The testbench measures ``dense_cycles`` of 4,529 on the RTL with the stream port stages (4,510 before them).

``MULTIPLIERS`` is the parameter that moves the size of a slice most. It is planned at 16 and accepted from 8 to 16. At 16 a request returns all 16 products in one beat. At 8 a request returns two beats and the slice accepts a request at most every second cycle, so the gather throughput halves and the unit can no longer meet 5 cycles a point. The built design uses 16, and the value is readable in the ``ID`` register.

Size and floorplan
------------------

Cell counts
^^^^^^^^^^^

Sizes are planned from estimated cell counts at an average of 0.11 um2 a cell. Utilization is counted as standard-cell area over the core area that the macros and their halos leave free. The halo is 1.08 um and the core margin 1.35 um. The floorplan scripts compute each outline from the synthesized netlist, so the outlines below are recomputed after the first synthesis of each level and fixed at RTL freeze.

==================  ===========  ================  =================  ====================  ===================
Level               Copies       Estimated cells   Cell area (um2)    Starting utilization  Outline (um)
==================  ===========  ================  =================  ====================  ===================
``fpi_slice``       4            18,000 each       1,980 each         52%                   120.3 x 86.9
``fpi_search``      1            23,000            2,530              46%                   56.3 x 185.9
``fpi_top`` logic   1            10,000            1,100              14% of the hub        382.9 x 191.4
Unit                             105,000           11,550
==================  ===========  ================  =================  ====================  ===================

The first synthesis of each level (Yosys with the flow's mapping to LVT cells and a Kogge-Stone carry map) and its placement gave the counts below, from the run recorded as *First placement of every level* in runs/. The slice is about half of its estimate, because its write queue, multipliers and registers need fewer cells than planned, and ``MULTIPLIERS`` stays at 16, which is the value in the accepted range that comes nearest 18,000 (8,158 cells at 16 against 6,021 at 8 in the first unit count). The search partition is 48% over its estimate, mainly in the weighting unit (about 15,800 cells for the products and the division steps) and the 512-bit map of cells already seen. The top's own logic is 2.8 times its estimate, because its 16 partial-sum slots of 256 bits, their return registers and the four adder lanes take about 14,700 cells. Every synthesized count is within the sign-off bound of 1.5 times the planned size that the specification's limits state (46,000 cells for the search partition, 36,000 for the slice and 20,000 for the top). The outlines follow from these counts and are fixed at RTL freeze.

==================  ================  ==================  ==============  ===============================
Level               Estimated cells   Synthesized cells   Placed cells    Die (um)
==================  ================  ==================  ==============  ===============================
``fpi_slice``       18,000            9,556               10,279          108.38 x 86.94
``fpi_search``      23,000            33,936              33,272          91.75 x 185.76
``fpi_top`` logic   10,000            27,541              30,169          391.50 x 195.75
Unit                105,000           99,701              104,557
==================  ================  ==================  ==============  ===============================

Placed counts include taps, end caps, buffers and scan flops. Synthesized counts include the macros.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit 0d04ba1's sources. From then on it changes only for a reason that a report, a review or a failing test gives, and the commit names that reason. The outlines as built are below. Utilization is counted as above, on the database at the start of placement, with each flop at the size of its scan twin.

==================  =====================  =====================  ====================
Level               Die (um)               Core (um)              Starting utilization
==================  =====================  =====================  ====================
``fpi_slice``       108.378 x 86.940       105.678 x 84.240       52.0%
``fpi_search``      87.912 x 185.760       85.212 x 183.060       46.0%
``fpi_top``         387.180 x 193.590      384.480 x 190.890      31.8% of its rows
==================  =====================  =====================  ====================

The slice's bank strips are 8.10 um wide rather than the 5.40 um derived below, because the hold buffers of 475 memory inputs did not fit the narrower strips, and its logic region is narrower by the same amount. The channels are 11.88 um, 44 rows, so that the top's west channel can be cleared in whole rows. The top's figure counts its own cells over the rows that the partitions, their halos and the cleared west channel leave, and has no target.

Feature slice
^^^^^^^^^^^^^

The four ``fakeram_256x128`` macros (16.72 x 84.00 um) stand upright at full height in two mirrored pairs. Each pair is placed MY, logic strip, R0, so that both pin edges face a 5.40 um logic strip, and the two pairs stand back to back on the side away from the slice pins (finding R8 of *Design review*). The macro band is 4 x 16.72 + 2 x 5.40 + 5 halos of 1.08 = 83.08 um, or 83.16 um on the 0.054 um site grid.

The core is as tall as a macro, 84.00 um rounded up to 312 rows of 0.27 um, which gives 84.24 um and a die height of 86.94 um. At 52% the 1,980 um2 of cells need 3,808 um2 of rows, or 45.20 um of row length at that height. The two strips provide 10.80 um of it, so the logic region beside the pins is 34.40 um wide (34.45 um on the site grid). The core is 83.16 + 34.45 = 117.61 um wide and the die 120.31 x 86.94 um. The write queue, input registers, multipliers and product registers sit in the logic region, and the address and hold logic of each pair sits in its strip.

Search partition
^^^^^^^^^^^^^^^^

The search partition is as tall as two slices and the channel between them, 2 x 86.94 + 12 = 185.88 um, so that it closes the east end of the top. Its core is 183.06 um tall (678 rows). Each of the eight lanes has a ``fakeram7_64x21`` (5.51 x 11.20 um, MY) and a ``fakeram7_256x34`` (8.93 x 42.00 um, R0) that face a 5.40 um strip holding the lane's distance unit. Lanes 0 to 3 fill the west column and lanes 4 to 7 the east one, bottom to top, and the merge and weighting units take the rows west of the lanes, beside the pins.

The macros themselves cover 3,494 um2. With halos on the sides that face logic, the four lane pairs of each row block 4 x (13.36 x 14.26 + 44.16 x 20.02) = 4,298 um2. At 46% the 2,530 um2 of cells need 5,500 um2 of rows, so the core is (5,500 + 4,298) / 183.06 = 53.52 um wide (53.57 um on the site grid) and the die 56.27 x 185.88 um.

Top
^^^

The top is a 2:1 rectangle with its long side east-west. From west to east it holds a 5.40 um margin for the stream pins, the west slices, the hub column, the east slices and the search partition, with 12 um channels between neighbours and a 1.35 um margin at the east edge. A 4.05 um margin along the south edge carries the clock trunk, and a 1.35 um margin closes the north edge.

::

   west edge                                                              east edge
   +-------------+----+--------+----+-------------+----+------------+
   | u_slice0 R0 | 12 |        | 12 | u_slice1 MY | 12 |            |
   +-------------+----+  hub   +----+-------------+----+  u_search  |
   | west channel, 12 |  43.2  |    east channel, 12   |  R0        |
   +-------------+----+        +----+-------------+----+            |
   | u_slice2 MX | 12 |        | 12 | u_slice3    | 12 |            |
   |             |    |        |    | R180        |    |            |
   +-------------+----+--------+----+-------------+----+------------+
   clock pin at the southwest corner, AXI4-Lite, resets and scan under the hub

The partitions, channels, hub and margins need 5.40 + 2 x 120.31 + 3 x 12 + 40 + 56.27 + 1.35 = 379.64 um of width and 4.05 + 185.88 + 1.35 = 191.28 um of height. Half the width (189.82 um) is less than the height, so the height sets the outline at 191.43 um (709 rows) and the width at 382.86 um. The 3.22 um left over go to the hub, which is 43.22 um wide.

The hub holds the 1,100 um2 of the top's cells in 43.22 x 186.03 = 8,040 um2, about 14%. Its width is set by wiring, because about 2,330 wires end in it: 431 from each slice, 145 from the search partition, 306 from the west channel and 151 from the south pins. Each long edge of the hub faces the pin fields of two slices, 862 wires over about 106 um of edge, and M4 alone offers 2,200 tracks there.

Each slice keeps its pins on the lower part of its east edge in the slice's frame. With the orientations above, all four pin fields face the hub around the middle of the die, and the return and write buses cross only one 12 um channel. The slice pin fields lie between y = 106 and 150 um (``u_slice0``, ``u_slice1``) and between y = 44 and 88 um (``u_slice2``, ``u_slice3``).

Channels
^^^^^^^^

All channels are 12 um wide, the specification's maximum. Horizontal routing runs on M2 (36 nm), M4 (48 nm) and M6 (64 nm). Across 12 um these give 333, 250 and 187 tracks, and the flow keeps 75% of each after its routing adjustment of 0.25.

======================  ===================  =========  =========================  ==================================
Channel                 Between              Wires      Content                    Tracks after adjustment
======================  ===================  =========  =========================  ==================================
west                    ``u_slice0`` and     306        the three streams only     328 on M4 and M6, 578 with M2
                        ``u_slice2``
east                    ``u_slice1`` and     145        search ports               328 on M4 and M6
                        ``u_slice3``
slice to hub (four)     each slice and hub   431 each   wires cross straight       the pin field, see below
slice to search (two)   east slices and      none       power and spare
                        ``u_search``
======================  ===================  =========  =========================  ==================================

The streams need 35 wires for the dense stream, 132 for the load stream and 139 for the result stream. On M4 and M6 alone they would fill 306 of 328 tracks (93%) before power and the clock, which is finding R7 of *Design review*. The west channel and the west margin therefore hold no standard cells beyond the result stage's region at the channel's mouth (see *Top port budgets*), and their rows are removed, so no rail or supply via takes M2 to M4 tracks there. With M2 the channel offers 578 tracks and the streams fill 53%. At 48.2 tracks a micron on the three layers, the streams need at least 306 / 48.2 = 6.4 um of channel. The top's global route proves the west channel before the outline is fixed.

Pins and tracks
^^^^^^^^^^^^^^^

Partition pins sit on M4 at a distance of two tracks (96 nm) with 2 um of end space. Top stream pins are spread about the middle of the west channel so that they spill over the west margin by a few microns.

===================  ============  ====  =====  =====================  ====================================
Edge                 Side          Pins  Layer  Pitch                  Span against edge
===================  ============  ====  =====  =====================  ====================================
slice                east, lower   431   M4     96 nm                  43.4 um of 86.9 um (905 pin places)
search               west, middle  145   M4     96 nm                  15.9 um of 185.9 um
top, dense and load  west          167   M4     144 nm (three tracks)  24.0 um, centred on the west channel
top, result          west          139   M6     128 nm (two tracks)    17.8 um, centred on the west channel
top, south           south, hub    151   M5     144 nm (three tracks)  21.7 um under the 43.2 um hub
top, ``clk``         west          1     M6                            2 um above the southwest corner
===================  ============  ====  =====  =====================  ====================================

A slice has 141 write pins (valid, ready, 8 address, 2 group, 128 data, done), 21 request pins (valid, ready and 19 bits of address, group and weight), 257 return pins (valid and 256 data) and 12 clock, reset and test pins. From bottom to top its pin field holds the returns, clock and test, requests and writes. The search partition has 30 coordinate pins, 35 dense pins, 68 neighbour pins and 12 clock, reset and test pins. The south edge carries 98 AXI4-Lite pins, ``axil_phase``, the two resets, ``test_mode``, ``scan_en`` and the 48 scan pins.

About 80 of the stream pins on M4 and 45 on M6 lie beside a west slice rather than in front of the channel mouth. They reach the mouth through the 5.40 um margin on M3 and M5, which offer 262 vertical tracks there.

Timing
------

The estimates below use the SS libraries at 0.63 V and 100 C and the kit's wire resistance and capacitance. An LVT flop has about 52 ps from clock to output and 16 ps of setup, and 55 ps and 20 ps are used below to allow for the scan flops. A ``BUFx4`` driving 100 um of M4 reaches the next gate in about 77 ps, and a ``BUFx8`` driving 150 um in about 91 ps, so a repeated wire costs about 0.6 to 0.8 ps a micron. Setup uncertainty is 28 ps in every mode.

Gather round trip against wire distance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The longest wires of the round trip are the crossing between a hub register and a slice register (at most 43 um across the hub, 12 um of channel and a few microns to the register, about 60 um) and the run from a slice's pins to its far macro pair (about 100 um). These estimates set the path from each register of the round trip:

======  ============================================  ======  ====================================================  ========
Cycles  Path                                          Wire    Sum (ps)                                              Estimate
======  ============================================  ======  ====================================================  ========
0 to 1  hub request register to slice input register  60 um   55 + 50 wire + 20 setup + 28                          153 ps
1 to 2  input register to far macro address pins      100 um  55 + 80 wire + 60 select + 30 fanout + 55 setup + 28  308 ps
2 to 3  far macro to read-data register               100 um  240 + 80 wire + 40 group select + 20 setup + 28       408 ps
4 to 5  product register to hub return register       60 um   55 + 50 wire + 20 setup + 28                          153 ps
======  ============================================  ======  ====================================================  ========

No path of the round trip spends more than a tenth of the period on wire, so the 7 cycles hold at these distances and no stage is added for the floorplan. Cycle 3 to 4 holds the multipliers and no long wire, because the read-data and product registers both sit in the logic region.

SRAM paths
^^^^^^^^^^

The macros have a typical view only, used at all corners, so their delays are derated by 10% where cells take the 5% OCV. All three macro types have 218 ps from clock to output and 50 ps of setup. A read thus costs 218 x 1.10 = 240 ps before any wire. The setup of an address or enable is counted as 55 ps, with the same margin. With 28 ps of uncertainty and a flop's setup, a macro read leaves 937 - 240 - 28 - 20 = 649 ps for the wire and logic to the read-data register. The search partition reads all 16 of its macros in each cycle, and its distance lanes sit beside their macros, so its read paths are shorter than the slice's far pair. These figures are estimates because of the typical-only view.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

Because every channel crossing runs from a flop to a flop and every partition port is registered on the partition side, each crossing is split between two levels at the partition pin. The partitions' constraints leave half the period, rounded up to 469 ps, outside the partition for each input and output, with a minimum of 0 so that the partition meets hold at its pins without help from the top. Port delays are taken from the mean clock arrival at the level's registers.

Inside a partition an input then has 937 - 469 - 28 = 440 ps from the pin to the setup of its register, and an output has 440 ps from the clock edge to the pin. Outside, the top needs about 55 ps from its flop and about 50 ps for 60 um of wire to or from a slice pin, and about 55 + 120 ps for the 145 um between the hub and the search pins across the east channel, which holds rows for repeaters. Every crossing thus needs less than half of its 469 ps.

Top port budgets
^^^^^^^^^^^^^^^^

The specification sets the top's external delays. As at the partitions, they count from the mean clock arrival at the top's registers, which the top's constraints take from the built tree, and the port stages are balanced with the other branches (*Design review*, finding R14). The time left inside is the period less the external delay and 28 ps of uncertainty.

======================================  ========================  ========  ====================
Ports                                   Direction and clock       External  Left inside
======================================  ========================  ========  ====================
``s_dense_*``                           in, ``clk``               420 ps    489 ps
``s_load_*``                            in, ``clk``               380 ps    529 ps
``m_result_tready``                     in, ``clk``               420 ps    489 ps
stream outputs and ``axil_phase``       out, ``clk``              470 ps    439 ps
``s_axil_*``                            in and out, ``axil_clk``  750 ps    1,096 ps of 1,874 ps
``scan_in``, ``scan_out``               in and out, shift         5,000 ps  4,972 ps of 10 ns
======================================  ========================  ========  ====================

Each stream has a register stage of its own at its pins (``u_load_port``, ``u_dense_port`` and ``u_result_port``, see *Interface of the feature-propagation interpolation unit*). Every stream input ends in a register of its stage, and every stream output leaves a register of its stage or the ports-enable register. A clock gate is clocked ahead of the registers behind it, so an enable that comes from a port, such as ``m_result_tready`` into the result stage's pop or ``s_load_tvalid`` into the load stage's push, had only about 100 ps of its budget left at the gate, where a register at the mean clock arrival has the whole of it (*Design review*, findings R22 and R23). The stages' entries therefore load whenever they are free, not only on a push, and the valid flags alone follow the port's valid. The load and dense stages' gates then take their enables from the stages' own registers and the hub's ready, and only the result stage's head, which must hold while ``m_result_tready`` is low, is held by enable muxes instead of a gate. The result stage stands in a placement region of its own in the mouth of the west channel, from the west margin 40 um into the channel, with 10.8 um of rows beyond it for the buffers that repair adds. East of that the channel holds no cells. Its 855 cells (282 registers and clock gates, with the buffers on the result ports' nets) are laid into the region's rows in the order of a first global placement and held while the placement stage places the rest, since the global placer keeps no region without a group and stops on one with a group. The load and dense stages, whose inputs have 380 and 420 ps of external delay and so the most time left inside, are left to the placer, which puts them at the hub's west edge. With the mouth blocked and no rows in the channel, the placer puts part of the load stage's spare entry into the rows of the south and north margins under and over the west slices, up to 90 um from the stream pins, where their clock leaves miss the clock slew and port skew limits (*Design review*, finding R32, open). Blocking those margins sent the stream input buffers into the mouth's spill rows, where the global route took their port nets round the north margin, and moving the registers to the hub's west edge before legalization cleared the margins but broke the stream input nets in the post-route repair. Moving every cell out of the margins lengthened the stream port nets across the mouth, where the global route detoured them, since on the build the margins' cells took about 40 of those nets out of the mouth on the vertical layers (*Closure of the top*, trials 9 to 13). With all three stages laid into the region (1,726 cells, 316 um2), the stages and their hold buffers took the tracks around the channel's mouth, and the top's global route overflowed at every length tried, from 40 to 90 um; with the result stage alone it routes without overflow (*Design review*, finding R19, and *Closure of the top: clock trunk, port stages, scan and grids*, sections on the trials of the port region and the result stage alone in it). A result port keeps only the wire of a few microns between its pin and the stage, and the hub crosses the channel to the stage from register to register in a full period. A result output needs about 55 ps from its register and 40 ps for its buffer and the 10 fF load, inside 439 ps, and ``m_result_tready`` reaches the head's 138 enable muxes in about 150 ps of its 489 ps. The load and dense inputs run about 120 um of M4 across the rowless channel to their stages at the hub's west edge, about 24 fF a pin. A ``BUFx2`` outside drives that in about 140 ps with a transition near the slew limit, which still leaves about 330 ps of the dense input's 489 ps, and more of the load input's 529 ps, for the stage's own logic (*Design review*, finding R28). The result stage holds about 280 registers and clock gates, and its 855 cells fit the region's 388 um2 with room for the tree's buffers and the hold buffers of its crossings.

The channel carries about as many wires as the ports did (about 310 with the handshakes). Beside the region the 167 load and dense wires pass the result stage's rows, whose rails and supply vias take M2 and part of M4 there (*Design review*, finding R27). The pins, their layers and their spread are unchanged.

Clocking
--------

==============  =====================================================  ========  ========
Clock           Source                                                 Period    Mode
==============  =====================================================  ========  ========
``clk``         port ``clk`` at the southwest corner                   937 ps    ``func``
``axil_clk``    divide-by-two of ``clk`` in the hub, generated clock   1,874 ps  ``func``
``clk``         port ``clk``                                           10 ns     ``shift``
==============  =====================================================  ========  ========

``axil_clk`` clocks only the AXI4-Lite interface and registers in the hub. It is synchronous to ``clk``, so paths between the two clocks are ordinary single-cycle paths. The read data register is the exception: it runs on ``clk`` and loads only in the core cycle that ends on an ``axil_clk`` edge, so that it takes the core state from before that edge in a simulation of the RTL as in the layout. A register on ``axil_clk``, whose edge comes from the divider's register, takes the state after that edge in an RTL simulation. The register's paths from ``axil_clk`` and to ``s_axil_rdata`` are multicycle paths of two core cycles. In ``shift`` a clock multiplexer under ``test_mode`` replaces ``axil_clk`` by ``clk``, and all flops shift from ``clk`` at 10 ns. The divider, the multiplexer and the clock gates are behind their wrappers.

Clock tree
^^^^^^^^^^

The clock pin sits on M6 at the west edge, 2 um above the southwest corner, where the chip's clock spine ends. The farthest sink is the search partition's clock pin, in the middle of its west edge. The trunk runs to it by the shortest route, east in the south margin for about 290 um and north in the channel west of the search partition for about 95 um, in nine ``BUFx16f`` at most 50 um apart. Three branches leave it:

===============================  ==========================================  =================================================
Branch                           Leaves the trunk                            Reaches
===============================  ==========================================  =================================================
stream ports                     a buffer of its own beside the clock pin    the port stages' clock gates and registers: the
                                                                             result stage in the first 40 um of the west
                                                                             channel, the load and dense stages at the hub's
                                                                             west edge
divider                          the trunk buffer under the hub              the divider's register and the clock multiplexer's
                                                                             test input, beside it in the south margin
hub                              the same buffer, then two buffers north     the hub's root, which drives each slice pin
                                                                             through a buffer of its own and two groups with a
                                                                             tree each, the clock gates and the other registers
===============================  ==========================================  =================================================

The stream ports' branch needs most of a branch's delay, since it leaves the clock pin first. Taken at each of its clock gates, that was 16 to 19 delay buffers a gate in the channel's mouth, where legalization spread one chain over 147 um and clocked the load stage's spare entry 80 ps late, which cost seven hold buffers on every ``s_load_tdata`` bit. The delay that all of the branch's gates and register groups share therefore goes in as one chain beside the clock pin, ahead of the branch's first buffer, before each gate takes the rest at its own clock pin. The tree is balanced on the registers and the SRAM clock pins, not on the partition pins. After the trees are built, each branch that is early against the latest one gets delay buffers at its root: a partition ahead of the buffer that drives its pin, counting its registers at the pin's latency plus the mean insertion delay of its timing view, a clock gate at its clock pin, and each group of ungated registers at its group root. ``axil_clk`` is balanced against ``clk`` at the multiplexer's output, so that the AXI4-Lite registers stand with the core registers that they exchange data with. The multiplexer's test input gets the divider's clock-to-output and output buffer in delay buffers, so that in ``shift``, where the multiplexer passes ``clk`` itself, those registers are clocked as in ``func``. Before the balance, each leaf that the tree stage's clock-net repair cut with a buffer of its own is parted into groups of registers at most 45 um from their centre, each group's buffer stands at its centre, and each is fed from the level of its gate's tree that gives its registers the gate's mean arrival, through a repeater where the feed is long; left alone, such a buffer drove the load stage's spare registers in the margins from the hub, 120 um away (*Design review*, finding R32).

The branch balance works on the tree stage's placement estimate. At the top it takes the clock wire at M5's resistance, 19 ohm/um, since the trunk and the branches run for hundreds of microns on M5: at the platform's estimate of 51 ohm/um, the resistance of M2, the balance of release 1.0 read the gated branches about 100 ps later than its routed tree did and set its target near 650 ps, above the budget. That estimate on the routed top of commit 48984b1 left the port stages' registers 177.6 ps ahead of the mean and ``axil_clk``'s registers after it. After the detailed route, the first round of post-route repair therefore measures each port stage branch (the stages' ungated registers and each of their clock gates) and ``axil_clk``'s registers on the extraction at SS, and moves each to ``clk``'s mean: an early branch takes delay buffers at its root, and a late one loses delay buffers from the chain ahead of its root. The second round measures again (*Design review*, finding R20). Lock-up latches join the register group, and the divider's register takes no part in the leaf balance, since a single early sink on the hub's root net or the divider's made that net an early leaf, and the leaf balance delayed the whole hub by four buffers (finding R21). The tree builder puts the hub's 65 clock gates about 200 ps below the gates' root in three or four levels, which makes the gated branches the latest. Grouped by place, about eight to a group behind one buffer each driven from the gates' root, they lowered the balance's target by 46 ps in a trial on an earlier placement, but not on that of trial 5 (commit dfb1b77), where the target rose from 646.9 to 650.6 ps, so they are not in the flow.

A wire of the trunk costs about 5 to 8 ps in each 50 um stage of 30 ps on the routed top (*Routing and sign-off of the top*), so a non-default rule, which would halve the wire's resistance, would save less than 30 ps over the trunk and is not used.

=====================================================  ========  ==============================
Item                                                   Budget    Estimate
=====================================================  ========  ==============================
``clk`` insertion delay, pin to any sink, flat         595 ps    about 560 ps
top share, pin to the partition clock pins             325 ps    about 300 ps to the search pin
partition tree, clock pin to its sinks                 270 ps    about 230 to 270 ps
``axil_clk`` insertion delay, flat                     714 ps    as ``clk``, about 560 ps
``clk`` skew over all sinks, flat                      100 ps
skew inside a partition, SRAM clock pins included      40 ps
top share of the skew                                  60 ps
=====================================================  ========  ==============================

The top's share is what the partitions leave, 595 - 270 = 325 ps (*Design review*, finding R17). The trunk's 385 um to the search pin cost about 10 ps at the port and 30 ps a stage, about 280 to 300 ps. The partitions of commit cae6177 spread their register and SRAM clock pins over 196 to 295 ps (slice) and 214 to 286 ps (search), so the budget of 270 ps and 40 ps holds only with the partition trees of *Clock trees of the partitions*. The earlier estimate of 450 to 480 ps for the whole ``clk`` insertion delay did not hold (*Design review*, finding R13): the built top reached 545.8 to 744.2 ps. Every other branch is shorter than the trunk and is delayed to it. The divider, reached at about 100 ps, gives ``axil_clk`` at about 250 ps before its delay, well inside 714 ps. Its register is part of ``axil_clk``'s source path, so it is not a ``clk`` sink of the skew, and its data paths into balanced registers take hold repair (finding R16). The stream ports' branch shares only the clock pin with the hub, so the crossings between the port stages and the hub carry about 55 ps of OCV at SS, and their hold is repaired on the hub's side (finding R18). These are estimates until the top's tree is rebuilt.

Power
-----

Current estimate
^^^^^^^^^^^^^^^^

Standard cells are counted at 2 uW each at 1.067 GHz and 0.70 V, which is about what the kit's typical libraries give for a 10% toggle rate on all inputs. Macros are counted at 2.5 mW for each ``fakeram_256x128``, 1.0 mW for each ``fakeram7_256x34`` and 0.4 mW for each ``fakeram7_64x21``. The densest rows are a slice's logic region, where 36 mW of cells sit in 3,808 um2 of rows.

==============  ==========  ==========  =========  =========  ===================
Level           Cells       Macros      Total      Current    Row density
==============  ==========  ==========  =========  =========  ===================
``fpi_slice``   36.0 mW     10.0 mW     46.0 mW    65.7 mA    13.5 uA/um2
``fpi_search``  46.0 mW     11.2 mW     57.2 mW    81.7 mA    11.9 uA/um2
``fpi_top``     20.0 mW                 20.0 mW    28.6 mA    3.6 uA/um2 (hub)
Unit            210.0 mW    51.2 mW     261.2 mW   373 mA
==============  ==========  ==========  =========  =========  ===================

These figures are estimates. The sign-off power comes from the testbench's workload activity.

Grid and drop budget
^^^^^^^^^^^^^^^^^^^^

The static drop limit of 3% of the supply on each rail is shared as 2.0% (14.0 mV) for the top and 1.0% (7.0 mV) for each partition, because a partition's drop adds to the top's drop above it. The partition's share counts from its M6 straps down to its cells. The top's share counts from the crossings of the chip's M8 straps down to the partitions' M6 straps, the drop along those M6 straps between landings included, and down to the top's own cells.

==========  =====  ===========================  ==========  =========================
Level       Layer  Use                          Width       Pitch for each net
==========  =====  ===========================  ==========  =========================
partitions  M1 M2  rails on each row            0.018 um    0.54 um
partitions  M5     columns                      0.12 um     2.7 um
partitions  M6     straps, brought out as pins  0.288 um    5.4 um
top (hub)   M1 M2  rails                        0.018 um    0.54 um
top (hub)   M5     columns                      0.12 um     5.4 um
top (hub)   M6     straps                       0.288 um    10.8 um
top         M7     straps over the whole die    0.544 um    5.4 um
chip        M8     straps across the top's M7               36 um at most
==========  =====  ===========================  ==========  =========================

The drops are worked out for the densest rows, 13.5 uA/um2, with the kit's sheet resistances (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm a square) and its cut resistances. A strap fed from both ends over a span ``L`` with a current ``i`` a micron drops ``i r L^2 / 8`` in the middle, where ``r`` is its resistance a micron.

=========================================================  ==============================================  ========
Part of the path                                           Working                                         Drop
=========================================================  ==============================================  ========
partition rails between M5 columns                         7.3 uA/um x 27.9 ohm/um x 2.7^2 / 8             0.19 mV
partition M2 to M5 via stack (20.2 ohm)                    19.7 uA x 20.2 ohm                              0.40 mV
partition M5 between M6 straps                             36.5 uA/um x 3.86 ohm/um x 5.4^2 / 8            0.51 mV
partition M5 to M6 vias (5.9 ohm)                          197 uA x 5.9 ohm                                1.16 mV
**partition, against 7.0 mV**                                                                              **2.26 mV**
M7 between M8 crossings 36 um apart                        72.9 uA/um x 0.74 ohm/um x 36^2 / 8             8.71 mV
M7 to partition M6 landing (21 cuts, 0.39 ohm)             394 uA x 0.39 ohm                               0.15 mV
partition M6 between M7 landings                           72.9 uA/um x 1.32 ohm/um x 5.4^2 / 8            0.35 mV
M8 to M7 via array at a crossing (0.2 ohm at most)         2.6 mA x 0.2 ohm                                0.53 mV
**top, against 14.0 mV**                                                                                   **9.74 mV**
=========================================================  ==============================================  ========

The worst path through both levels thus drops about 12.0 mV, 1.7% of 0.70 V, against 3%. The path to the hub's own cells drops about 5 mV, because its rows draw a quarter of the slice's current density. With partition M5 columns at 5.4 um and M6 straps at 10.8 um, the partition estimate would be 10.3 mV (1.5%), which is why the partition grid is twice as dense. With M7 straps at 10.8 um the top's estimate would be about 20 mV. The M7 pitch of 5.4 um takes about 23% of M7, which the top uses over the partitions for little else. The partition grid takes about 12% of the M5 and M6 tracks, less than the kit's stock grid.

The M8 crossings must also lie within 18 um of the south and north edges, because an end of an M7 strap is fed from one side only and drops as much over half the span. For the 191.4 um height this means six M8 straps of each net, for example every 32 um from 16 um above the south edge. The top's drop check is fed at those points along each M7 strap, which stand for the M8 crossings. A check fed over the whole M7 straps would leave the M7 drop out. The M8 pitch and the via array at each crossing are stated for the chip in *Integration notes for the feature-propagation interpolation unit*, section Power hookup. These drops are estimates until the workload power is known.

Implementation rules
--------------------

Layers
^^^^^^

The partitions route signals and supply on M1 to M6, and the top on M1 to M7. Partition pins are on M4. Horizontal layers are M2, M4 and M6, and vertical layers are M1, M3, M5 and M7, with pitches of 36 nm on M1 to M3, 48 nm on M4 and M5 and 64 nm on M6 and M7. The top's stream pins are on M4 and M6, its south pins on M5 and its clock pin on M6. Over the partitions the top has only M7, so all horizontal top wires run in the channels and margins.

Threshold voltage
^^^^^^^^^^^^^^^^^

Synthesis maps logic to LVT. SLVT cells are used only by timing repair and make up at most 25% of the cells of each level, which is 4,500 cells in a slice, 5,750 in the search partition and 2,500 in the top at the estimated counts.

Scan
^^^^

Each partition has four scan chains and the top has four, so the unit has 24 chains, and each reaches a separate pair of top-level pins. Flops are mapped to ``DFFHQN`` in synthesis and replaced by their scan twins after the floorplan, and chains are stitched after global placement. The ASAP7 scan flop has only an inverting output, so a chain may invert the data shifted through it. Chains within a level are balanced in length. Clock gates pass the clock while ``scan_en`` is 1.

Chains are ordered by clock domain, which is the clock that reaches each scan flop in function. The partitions have only ``clk``. At the top the ``axil_clk`` registers form one run inside a chain, placed where it lengthens the chain least, and every chain starts and ends on a ``clk`` register, so no scan port is timed against ``axil_clk``. Where a chain changes domain it passes through a lock-up latch (``DLLx1``), which is open while the launching register's clock is low, so the next register sees the shifted bit half a cycle after the launch edge. A chain never ends on the first stage of a synchronizer. Every scan-enable net is buffered right after stitching as a tree of at most 16 loads a buffer, with leaves at most 40 um across, so that the later electrical repair sees short nets.

Functional ECO
--------------

In the base revision a feature write always wins its macro over a gather. The ECO revision lets gathers win instead, except when the write must go first. A write at the head of the queue wins its macro when the write queue holds six or more of its eight entries, or when the head write has waited 32 cycles. A 5-bit age counter measures the wait. It is cleared when a write is performed and in each cycle in which the queue is empty, counts each cycle in which the head write loses its macro, and stops at 31. The head write wins when the count is 31, that is in its 32nd cycle at the head. The rule changes only which request a macro takes. Gathers still return in the order of acceptance, and within a tile a gather and a write do not share an address, because a gather of a point waits until the point's writes are done.

The change is about 80 gates and the 5-bit counter on the bank-enable paths beside the macros. It is applied as a script on the frozen base database. Floorplan, pins, power grid and clock tree stay frozen, at most 300 cells per slice are added or moved, and the five new flops join existing clock leaves and an existing scan chain. The 300 cells need about 33 um2 at 0.11 um2 a cell. At the starting utilization of 52% a slice's rows keep about 1,800 um2 free, so room for the ECO is left in the logic region and the strips beside the bank-enable logic without a floorplan change. Both revisions are signed off and delivered, because the ECO waits for approval of a revised memory-traffic model.

The rule is stated exactly in the interface document (*Bank arbitration in the ECO revision*), and ``model/fpi_slice_model.py`` models it cycle by cycle at the slice's ports for both revisions. The reference model of the unit needs no change, because the two revisions return the same results at the top. The gather scheduler model has no feature writes, so it gives no figure for a tile whose features load while its dense points are gathered.

Through the top neither condition of the rule is met, so the top's testbench cannot reach them. The ECO slice therefore has a testbench of its own (``eco/fpi_slice_tb.sv``), written from the interface document, and it is the bench of the ECO slice's sign-off. It drives ``wr_`` and ``req_`` and checks ``wr_done``, ``ret_valid`` and ``ret_data`` on every cycle against its own cycle model of the rule, with ``+revision=base`` or ``+revision=eco``. It sees the arbitration through the slice's ports alone, because every decision of the rule shows in the cycle of a ``wr_done`` pulse or of a return, and it uses no hierarchical reference. The top's testbench is the bench of the ECO top's sign-off and tests the slices as they stand. It takes the patch ``eco/tb.patch``, which allows a tile to end 160 cycles later and requires every load phase of the slice contention run to leave the results' timing unchanged. ``make eco-tb`` writes the patched testbench of the top to ``build/eco/tb``. ``make eco-bench`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy of the sources, runs both testbenches on the ECO revision and the slice testbench on the base revision, and requires every arbitration run of the slice testbench (all but ``test=workload`` and ``test=reset``) to fail on the base RTL.

==========================  ====================================================================================
Slice testbench run         Cases
==========================  ====================================================================================
``test=workload``           a slice's traffic in the top's workload: 1,024 feature writes, four on consecutive edges every 16 edges, then gathers of 1,024 dense points at 5 cycles a point, each neighbour in the slice with a probability of 1 in 4 and its groups in the top's rotation
``test=gather_wins``        a gather against a waiting write, a gather of the address of a waiting write, a write for another macro behind a losing head
``test=queue``              six writes against a gather on every edge (occupancy 5 and 6), then a write on every edge with the queue held at six
``test=age``                one write against a gather on every edge (age 30 and 31), a head that leaves an empty queue, a second head
``test=both``               occupancy 6 on the edge on which the age reaches 31
``test=random``             seeds 1 and 2, random writes and gathers over eight addresses, with phases that fill the queue and phases that age the head
``test=reset``              six resets of 16 cycles in mid-traffic with writes queued and gathers held, outputs low from the sixth edge of each, and a write and a gather offered while the readies are still low after the release, each taken once on the first edge with its ready at 1
==========================  ====================================================================================

The ECO slice's power comes from ``test=workload``, the activity that a slice sees in the top's workload run, with the features loaded before the dense points as there.

The top's run ``test=overlap`` starts with a tile of 1,024 coarse points and 1,024 dense points, whose dense points are sent with the coordinate section while the features load at full rate, and prints ``FIGURE load_gather_cycles``, counted as ``dense_cycles`` is. The feature section ends 4,086 cycles after the first dense point in both revisions. The base revision gives 8,567 cycles and the ECO revision 8,551, on the RTL before the stream port stages, which gives 8,568 in the base revision. The workload's ``dense_cycles`` was 4,510 in both revisions then, because its features are loaded before the dense points, and is 4,529 in the base revision with the port stages. The ECO revision has not been run with them.

The ECO is built by ``make eco-final-fpi_slice``. ``eco/rtl.patch`` is applied to a copy of the sources and synthesized by the slice's own synthesis script. ``flow/eco_functional.tcl`` finds the changed registers, clock gate enables and macro inputs of the routed base slice by simulating both netlists from their common registers, copies the patched logic in front of them or moves pins of the gates that they keep, removes the gates left without loads, places the new cells in the bank strips with every other cell locked, connects the five new flops to the nearest leaf buffer of ``clk`` and into the shortest scan chains, and routes the changed nets incrementally. The flow's post-route repair and final stage then run on that block. Its sign-off configuration is ``signoff/fpi_slice_eco.toml``, whose ``[frozen]`` table starts from the base slice and whose goal holds the added and moved cells to 300. Runs and figures are in the run records.
