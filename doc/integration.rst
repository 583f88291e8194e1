Integration notes for the feature-propagation interpolation unit
================================================================

``fpi_top`` is delivered as one hard block, a 2:1 rectangle of 387.18 x 193.59 um with its long side east-west, routed on M1 to M7. It holds its four feature slices and its search partition as placed blocks and contains 32 SRAM macros. It has one clock input, two asynchronous resets, three AXI4-Stream ports on the west edge, and an AXI4-Lite slave with the reset and test pins on the south edge. The outline is fixed at RTL freeze. The ports, registers, tile protocol and reset behaviour are specified in *Interface of the feature-propagation interpolation unit*, and the floorplan, clocking and power derivations in *Specification of the feature-propagation interpolation unit*.

Ports at a glance
-----------------

=========================================================  ====  ==============  ==============================
Ports                                                      Pins  Clock           Edge and layer
=========================================================  ====  ==============  ==============================
``clk``                                                    1                     west, M6, 2 um above the corner
``s_dense_*`` (dense points, 32-bit data)                  35    ``clk``         west, M4
``s_load_*`` (coordinates and features, 128-bit data)      132   ``clk``         west, M4
``m_result_*`` (results, 128-bit data, 8-bit tag)          139   ``clk``         west, M6
``s_axil_*`` (AXI4-Lite slave, 32-bit data)                98    ``axil_clk``    south, M5
``axil_phase``                                             1     ``clk``         south, M5
``rst_n``, ``axil_rst_n``                                  2     asynchronous    south, M5
``test_mode``, ``scan_en``                                 2     held per mode   south, M5
``scan_in[23:0]``, ``scan_out[23:0]``                      48    ``clk``, shift  south, M5
=========================================================  ====  ==============  ==============================

The stream pins are centred on the channel between the two west slices, about 97 um above the south edge, and the south pins sit under the hub column near the middle of the die. The external delays of each group are those of section Top port budgets of the specification, and the delivered SDC carries them. They are measured from the mean clock arrival at the block's registers, with a ``BUFx2`` driving each input and a 10 fF load on each output.

Clock
-----

``clk`` enters on M6 at the west edge, 2 um above the southwest corner, where the chip's clock spine ends. It runs at 937 ps (1.067 GHz) in function and at 10 ns in scan shift. Inside, the clock runs along the south edge to a root buffer in the hub, which feeds the hub's registers, the clock divider and the five partitions.

From the pin, the block's insertion delay is at most 595 ps to any ``clk`` sink and at most 714 ps to any ``axil_clk`` sink, with a skew of at most 100 ps. The build of commit 4c17508 does not meet them: ``clk`` reaches its sinks at 580.0 to 783.9 ps with 203.8 ps of skew and ``axil_clk`` at 667.2 ps (``make check-clock-tree``, SS with 5% derate), and the mean arrival at the top's own registers, from which the port budgets count, is 602.0 ps at SS. Because the port budgets are measured from the clock's arrival at the block's registers, the chip must clock the flops that talk to the block with the same insertion delay, so its tree is balanced against the block's figure rather than against the clock pin.

AXI4-Lite and ``axil_phase``
----------------------------

The AXI4-Lite port is timed on ``axil_clk``, which the block divides by two from ``clk`` inside and does not bring out. ``axil_phase`` is a ``clk``-domain output that is 1 in the core cycle ending with a rising edge of ``axil_clk``. The chip's AXI4-Lite master runs on ``clk`` and uses ``axil_phase`` as the clock enable of the flops that drive or sample ``s_axil_*``, so that it launches and captures only on the rising edges of ``axil_clk``. ``axil_phase`` is valid 470 ps after the clock edge, which leaves the chip about 440 ps for the enable path.

Paths between the master's enabled flops and ``s_axil_*`` are two ``clk`` cycles long, and the chip's constraints declare them as a multicycle path of two for setup and one for hold. The block gives each of them 750 ps outside, measured from the ``axil_clk`` edge.

The master should follow ``axil_phase`` continuously rather than align to it once. The divider keeps running through either reset alone. While both resets are asserted together it is held clear, ``axil_clk`` stops low and ``axil_phase`` stays 0, and after the first release the divider restarts at a phase set by that release.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the AXI4-Lite port and registers. Both are active low and asynchronous, and each has a synchronizer inside the block, so the chip can assert and release them at any time relative to ``clk``. The paths from the two pins are bounded to one core period. ``clk`` must run during each reset, because the registers behind the synchronizers are reset synchronously.

A reset must last at least 16 ``clk`` cycles for ``rst_n`` alone, 8 ``axil_clk`` cycles (16 ``clk`` cycles) for ``axil_rst_n`` alone, and 20 ``clk`` cycles from the later assertion when both are asserted together. These lengths, and the behaviour of the ports during and after each reset, are specified in section Clocks, resets and modes of the interface document. The readies of a domain fall as soon as its reset is asserted, so a transfer offered during reset is not accepted.

Power hookup
------------

The block brings ``VDD`` and ``VSS`` out as M7 straps that run north-south over the whole die, 0.544 um wide at a pitch of 5.4 um for each net. The chip's M8 straps run east-west across them, and the block is fed only where the two cross.

The block's static drop budget is 3% of the 0.70 V supply on each rail, shared as 2.0% for the top's grid and 1.0% for each partition below it. That budget assumes:

* M8 straps of each net no more than 36 um apart, with the outermost no more than 18 um from the south and north edges of the block, which for the 191.4 um height means six straps of each net (for example every 32 um from 16 um above the south edge),
* a via array of at least 40 V7 cuts, or at most 0.2 ohm, at each crossing of an M8 strap with an M7 strap of its net, each of which carries up to about 2.6 mA.

On the build of commit 4c17508 each level's static drop at its sign-off workload is 1.330% on ``VDD`` (1.368% on ``VSS``) for the top's grid, 0.677% for the search partition, 0.298% for a base slice and 0.314% for an ECO slice, so the worst sum, under the search partition, is 2.007% of 3% on ``VDD`` (``make check-layout-fpi_top``). Each figure is the sign-off run's, with every supply pin of its level (the top's 37 M7 straps of each net, a partition's M6 pins) taken as an ideal source, so the top's figure leaves out the drop along the chip's M8 straps between crossings. The drop in the chip's M8 straps and above is outside the block's budget. The block draws an estimated 261 mW, or 373 mA at 0.70 V, as derived in section Power of the specification. The sign-off figure comes from the testbench's workload run.

Hand-off views
--------------

==========  ===============================================================================
View        Contents
==========  ===============================================================================
GDS         the routed block with its partitions and SRAM macros merged
LEF         abstract of ``fpi_top``: outline, signal pins, M7 supply straps as pins, obstructions on M1 to M7
Liberty     the block's timing model at the SS, TT and FF corners, one file per corner
netlist     Verilog of each level, with the partitions as separate modules
SPEF        parasitics of each level at each corner
SDC         functional and scan-shift constraints of the block
==========  ===============================================================================

``make views`` writes the views of the base revision to ``build/views/base/<level>`` and ``make views-eco`` those of the ECO revision to ``build/views/eco/<level>``, one folder for each of ``fpi_top``, ``fpi_slice`` and ``fpi_search``. The search partition is the same in both revisions. The same views are delivered for the partitions, which the chip does not instantiate but needs for a flat timing run.

The Liberty views are timing models written by OpenROAD from each level's routed and extracted database, one session a corner, from the functional constraints without driving cells. They hold the arcs from the ports to the first registers and from the last registers to the ports, and the clock's shortest and longest paths to the registers. Paths from register to register inside a level are not in them, so the chip's timing at the block's boundary rests on the block's own sign-off for everything inside. The top's model in turn rests on the partitions' models, not on their netlists, so the figures that the top's sign-off gives across a partition's pins are estimates against a flat run (``make check-flat-timing`` reads the netlists and parasitics of every level). The SRAM macros have a typical timing view only, which every level uses at all corners with a 10% derate, so every figure through a macro is an estimate. The LEF views are abstracts with the pins, the supply straps as pins and obstructions over the occupied layers.

Revisions
---------

Two revisions are delivered side by side. In the base revision a feature write always wins its slice's bank over a gather. In the ECO revision a gather wins unless the slice's write queue holds six or more of its eight entries or its oldest write has waited 32 cycles (section Bank arbitration in the ECO revision of the interface document). They share the outline, pins, power grid and clock tree, so the chip can take either without changing its floorplan or its power grid. They differ only inside the slices, by at most 300 cells added or moved in each, and therefore in every view that contains a slice. The top's own layout is the same in both. Each revision has its own sign-off at every level (``signoff/fpi_slice_eco.toml`` and ``signoff/fpi_top_eco.toml`` for the ECO revision).

The ECO revision is chosen by taking the views from ``build/views/eco`` in place of ``build/views/base``. It changes only the order in which a slice serves writes and gathers, so the results and their order at the ports are the same, and only the cycle counts of mixed traffic differ. On the testbench's workload both revisions take the same number of cycles, and a tile whose features load while dense points of the previous tile are gathered finishes 16 cycles sooner in the ECO revision (``bench_load_gather_cycles``, 8,568 against 8,552 in the sign-off runs of the top).

Test mode and scan
------------------

In function ``test_mode`` and ``scan_en`` are held at 0 and are not timed against ``clk``. In scan shift both are held at 1 and ``clk`` runs at 10 ns. A clock multiplexer then clocks the AXI4-Lite registers from ``clk``, so all registers of the block shift on ``clk``, and the clock gates pass the clock. Only function and scan shift are timed modes, so a capture cycle must also use the 10 ns clock.

The block has 24 scan chains, each between a separate ``scan_in`` and ``scan_out`` pin, four for the top's logic and four for each partition. Section Clocks, resets and test of the interface document assigns the chains to the levels. The ASAP7 scan flop has only an inverting output, so a chain may invert the data shifted through it. The length and inversion of each chain follow from the delivered netlist. Where a chain of the top passes between ``clk`` and ``axil_clk`` registers it goes through a lock-up latch, which adds no shift cycle and does not invert. The scan ports are given half the shift period outside the block, 5 ns on each side.
