Closure of the top: clock trunk, port stages, scan and grids
============================================================

The build of commit 48984b1 was made from an empty ``build/`` by ``make -j2 signoff`` at the pinned 7 threads a stage. It carries, for every level, the changes recorded in *Scan chains by clock domain*, *Clock trees of the partitions* (first attempt), *M4 width over the grid tables and the top's drop over the search partition* and the divider's held clear (finding R12 of the review table). At the top it carries, in addition, the port stages of each stream in a region of their own at the west channel's mouth and the new clock trunk with its branch balance (*Clock tree* and *Top port budgets* in the plan, findings R13 to R18). One RTL change was made while the partitions built: the skid buffer's data select (commit 83d95ba), whose reason is below. The top's synthesis stage was then run again by ``make synth-fpi_top`` before the top's floorplan started, so the top was built from that RTL.

Both partitions end their whole ``signoff run`` SIGNOFF PASS (28 checks). After the top's final stage the make run was stopped, because a flow change merged meanwhile had started it on the partitions' clock stages again, and the top's whole run was started by hand with ``--record`` on the top that the run had built. It ends SIGNOFF FAIL with 24 checks passed: DRC and IR pass their items and failed only on their stale pending rows, and slack, clocks and electrical are open.

Port stages
-----------

On the top of commit cae6177 the load stream's inputs missed setup by 185.0 ps at SS and the result outputs by 162.6 ps, because every port wire ran unbuffered for the 120 um of the west channel, which holds no rows. Each stream now has a two-entry register stage at its ports (``u_load_port``, ``u_dense_port``, ``u_result_port``), and ``flow/fpi_top/port_region.tcl`` puts their 625 registers and clock gates, their port buffers and the gates that only they read, 1,864 instances in all, in a region from the west margin 40 um into the channel, with 10.8 um of rows beyond it.

The first placement of the stages read -108.1 ps on ``m_result_tready`` (ideal clocks), through the skid's pop into the data selects of all 138 result bits::

   m_result_tready (in)            420.0 + 17.9
   ...  8 buffers of the pop's fanout
   _41965_/Y (AO21x2)              888.8   slew 136.2
   u_result_port.u_buffer.head_data[34]/D   942.9   slack -108.1

The skid's data select is now the spare's valid register (commit 83d95ba). The gate opens only when the select and the pop agree, so the registers capture the same data, and the pop drives one gate enable. The bench passed 15 of 15 items with it (``bench_dense_cycles`` 4,529). The top then placed at +22.3 ps with ideal clocks, against -22.1 ps before the change of ports.

A global route of a placed trial of the region (before the skid change) converged to no overflow after 12 extra congestion iterations, and the build's own global route has no overflow.

Clock trunk and balance
-----------------------

The trunk reaches the search partition's pin through nine ``BUFx16f`` along the south margin and the channel west of the search partition. The stream ports have a buffer of their own beside the clock pin, the divider and the clock multiplexer's test input hang on the trunk buffer under the hub, and the hub's root takes two more buffers. On the tree stage's placement estimate at SS the branch balance brought every branch to 643 to 661 ps:

======================================  ==========
Branch, tree stage, SS estimate          Mean (ps)
======================================  ==========
hub registers without a gate            656.4
port stages' registers without a gate   661.1
``u_search``, pin plus view's mean      651.0
``u_slice0`` to ``u_slice3``            643.1 to 658.9
``axil_clk`` registers                  658.1
======================================  ==========

The multiplexer's function input stood at 316.7 ps and its test input at 202.8 ps, so the test input took 6 delay buffers. The tree stage inserted 5,896 hold buffers, against 7,219 on the top of commit cae6177.

The latest branches were the hub's gated registers, and every other branch was delayed to them. On the routed top (``5_route.spef``, SS, the timer's arrival without derate), the hub's registers stand at 680.3 to 809.4 ps, the port stages' at 556.1 to 711.5 ps, ``axil_clk``'s at 796.7 to 798.9 ps and the divider's register at 256.4 ps. The slice pins are reached at 474.0 to 492.4 ps and the search pin at 344.9 ps, whose views add 176.0 to 277.2 ps (slice) and 204.7 to 277.3 ps (search). The flat insertion is therefore about 810 ps against 595 ps, and ``axil_clk`` about 800 ps against 714 ps. The trunk did its part: the search pin, the farthest sink, is reached at 344.9 ps, against 369.9 ps on the top of commit cae6177 after its delays. The cause of the miss is the hub's own tree, from the hub's root through the gates' root, three levels to 71 clock gates and two or three levels below each gate, which is longer than the trunk and the partitions together, and the balance to the latest branch, which raises every other branch to it. The next attempt must shorten the hub's tree rather than delay the rest.

Post-route repair
-----------------

After the detailed route the repair's own extraction, with every corner loaded in one session, read:

========  ==========================================  ==========================================
Corner    Before round 1                              Round 1, routed again and extracted
========  ==========================================  ==========================================
SS        setup -101.7 ps (452), hold -75.8 ps (73)   setup -148.1 ps (64), hold -80.6 ps (9)
TT        setup -47.4 ps (2), hold -137.1 ps (139)    setup -302.8 ps (29), hold -129.6 ps (19)
FF        setup 0, hold -174.2 ps (303)               setup -217.0 ps (28), hold -161.6 ps (31)
========  ==========================================  ==========================================

Endpoint counts are in brackets. The worst setup endpoints after the tree were the port stages' clock-gate enables (``u_result_port`` -190.1 ps, ``u_dense_port`` -114.4 ps, ``u_load_port`` -81.5 ps on the tree stage's estimate), whose gates are clocked ahead of their registers while the enable comes from a port or across the channel. Round 1's legalization needed the wider reach added in commit cf98411: three buffers found no site in the first attempt and were placed in the second.

Sign-off of the top
-------------------

The lines of the top's whole run::

   fail setup/func/SS: -0.5107 ns (at least 0), m_result_tready to u_result_port.u_buffer.u_head_gate.u_icg/ENA; 26 of 16526 endpoints miss
   fail hold/func/SS: -0.058371 ns (at least 0), u_registers.counter[122]$_SDFFE_PP0P_/QN to u_registers.s_axil_rdata[26]$_SDFFCE_PP1P_/D; 6 of 16525 endpoints miss
   fail hold/shift/SS: -0.15657 ns (at least 0), s_axil_arvalid to u_registers.s_axil_rdata[19]$_SDFFCE_PP0P_/D; 33 of 16525 endpoints miss
   fail port_skew/func/SS/clk: 0.17761 ns (at most 0.04685), u_result_port.u_buffer.head_data[115]$_DFF_P_/CLK at 0.4875, mean 0.6651; 478 of 490 port registers over
   fail slew/func/TT: 188.79 ps (at most 60), u_accumulate.result_data[67]$_DFF_P_/CLK; 40 of 7870 pins over
   fail slew/func/SS: 26 pins over; worst _48033_/A2 1.03 ns (at most 0.32)

=============================  ========================  ========================
Figure                         Top of commit cae6177     Top of commit 48984b1
=============================  ========================  ========================
Setup slack, SS                -185.0 ps (386)           -510.7 ps (26)
Hold slack, func / shift       -126.5 / -130.9 ps        -58.4 / -156.6 ps
Port registers over the skew   4 of 753                  478 of 490
Clock slew, TT                 77.8 ps (2 pins)          188.8 ps (40 pins)
Slew pins over the limit, SS   54                        26
DRC markers judged             50 (M4.W.3)               0
IR drop, top / summed          2.590% / 3.302%           1.292% / 1.969%
Flat ``clk`` insertion, skew   744.2 ps, 198.4 ps        815.3 ps, 292.2 ps
Flat ``axil_clk`` insertion    845.1 ps                  810.0 ps
Hold buffers of the tree       7,219                     5,896
=============================  ========================  ========================

The grids' changes closed DRC and IR, and the port stages removed the stream misses of the earlier top. The clock tree made the flat insertion and skew worse. The branch balance, judged on the tree stage's estimate, left the port stages' registers at 487.5 ps on the routed top against a mean of 665.1 ps, which is the port-skew miss and, with the gates clocked ahead of their registers, the setup miss on the stages' gate enables.

What was not run
----------------

``make check-flat-timing`` ran on this build and failed in all four runs (setup -480.4 ps at SS ``func``, hold -203.1 ps at SS ``shift``), and ``make views`` wrote the 11 files of each level. The second repair round read -131.7 ps at SS on its own extraction after its repair and before its route, against the sign-off run's -510.7 ps. The repair's session loads every corner at once, and how much of the difference that explains was not measured.

Third attempt: region, latches, divider and alignment
=====================================================

The routed top of commit 48984b1 showed three causes behind its misses, and each was taken up at its cause.

Causes
------

* The placer ignored the stream port region. Cells added to a region without a group are placed as if it did not exist, and the legalizer left them where they were: 702 of the region's 1,793 cells stood outside it after global placement, some at the north margin 190 um from their pins. The result stage's clock leaf there saw 188.8 ps of clock slew, the result stage's gate enable missed setup by 510.7 ps through 95 um of wire, and 26 pins were over the slew limit.
* A lock-up latch sat on the hub's root net, and the divider's register on the divider's root net. Each made its net a leaf with one early sink, and the leaf balance put four delay buffers, about 90 ps, ahead of the whole hub and ahead of the divider and the clock multiplexer's test input.
* The branch balance works on the tree stage's placement estimate. On the routed top the port stages' registers stood 177.6 ps ahead of the mean (port skew) and ``axil_clk``'s registers about 130 ps after ``clk``'s mean (hold of the AXI4-Lite inputs in ``shift``).

Trials
------

Region laid before global placement, 90 um long (commit 451492c). A group on the region stops the placer (GPL-0304, it counts the partitions' area against the region's), so the region's 1,864 cells were laid into its rows in the order of a first global placement and held there while the stage placed the rest. All 1,864 stood in the region, but the top's global route ended with 3,808 overflows, and the groute stage stopped (EST-0005). Of the 2,205 overflowed boxes in the router's report, 1,243 lay within 20 um of the west edge, where the pins fan into the channel, and most of the rest along the channel::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              578201        188513           32.60%             9 /  0 / 1263
   M3              751017        261184           34.78%             0 /  7 / 760
   M4              579028        196300           33.90%            12 /  0 / 977
   Total          3184829        840575           26.39%            33 / 14 / 3808

Region of 64 um with the hub's clock gates in groups (commits d77646e and 0e0443f). The region left the last 45 um of the channel free for the crossing. The clock tree stage's hold repair added 6,728 buffers, and 725 of them found no site (DPL-0036), because the port stages' hold buffers had to stand in the region's full rows, so the stage stopped.

Hub's clock gates in groups, on the tree stage's estimate of the 90 um trial's placement. The tree builder put the 65 gates about 200 ps below the gates' root in three or four levels. In nine groups of about eight, each behind one buffer driven straight from the root, the branch balance's target fell from 669.5 to 623.3 ps.

None of the three reached a routed top in time for this build, so the build below keeps the region of commit 48984b1 and the tree builder's tree for the gates (commit dd1d412).

Release build
-------------

The top of commit dd1d412 was built by ``make final-fpi_top`` on the partitions of the same build (both rebuilt by make from their clock tree stage with the threshold swaps of *Clock trees of the partitions*). Its global route had no overflow, the tree stage added 6,264 hold buffers and the detailed route left no violation. The first round of post-route repair measured the routed branches and moved them to ``clk``'s mean of 605.9 ps at SS (against 661.3 ps on the top of commit 48984b1, the latches and the divider no longer delaying the hub)::

   clock alignment: clk mean 605.9 ps at ss over 7823 registers
   clock alignment: u_load_port.u_buffer.u_spare_gate.u_icg           130 registers at  557.7 ps, 2 delay buffers added
   clock alignment: u_result_port.u_buffer.u_head_gate.u_icg          138 registers at  561.3 ps, 2 delay buffers added
   clock alignment: u_clocking.u_axil_mux.u_mux                        47 registers at  615.5 ps, kept

Its repair then brought setup at SS from -229.0 to -101.9 ps on its estimate, but its detailed route stopped three times on a pin without access, each time another scan pin, with the router's violations growing from 1,792 to 5,165, and the eco stage failed::

   [ERROR DRT-1231] Pin u_load.u_buffer.head_data\[22\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_accumulate.g_lane\[0\].g_slot\[0\].sum\[80\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_load.u_buffer.head_data\[15\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0020] eco: detailed route failed: DRT-1231

There was no time for another round, so the route stage's database and extraction were copied as the eco stage's output by hand, and the final stage (``flow/final.tcl``), the top's whole sign-off run (``signoff run --record``), the top's ECO revision (the commands of ``make eco-final-fpi_top``) and the top's views (the commands of ``make views``) were run by hand on it. The top of this build therefore has no post-route repair and no clock alignment. Commit e3f8015 sends such a round to the full route in a new session, which has not yet run.

=============================  ========================  ========================
Figure                         Top of commit 48984b1     Top of commit dd1d412
=============================  ========================  ========================
Setup slack, SS                -510.7 ps (26)            -229.5 ps (571)
Hold slack, func / shift       -58.4 / -156.6 ps         -33.5 / -101.5 ps
Port registers over the skew   478 of 490, 177.6 ps      128 of 490, 93.2 ps
Clock slew, TT                 188.8 ps (40 pins)        271.4 ps (70 pins)
Slew pins over the limit, SS   26                        114
IR drop, top / summed          1.292% / 1.969%           1.292% / 1.969%
Hold buffers of the tree       5,896                     6,264
Verdict                        FAIL, 24 passed           OPEN, 26 passed
=============================  ========================  ========================

The worst setup endpoints are again the port stages' clock-gate enables (``m_result_tready`` into the result stage's gates), the clock slew again the result stage's leaf at the north margin (``u_accumulate.result_data[59]``), and the slew pins the input buffers and the long nets of the stages' cells outside their region. These follow from the region's cells standing outside it, which the trials above fixed in placement but not yet in routing. The shift hold of the AXI4-Lite inputs (-101.5 ps) and the port skew (93.2 ps) are what the alignment addresses, and it did not reach the final database.

``make check-clock-tree`` on this build (timer arrival at SS with derate) reads ``clk`` at 564.9 to 755.8 ps with 190.9 ps of skew, against 523.1 to 815.3 ps and 292.2 ps on the top of commit 48984b1, and ``axil_clk`` at 707.2 ps, which meets its 714 ps for the first time. The partitions spread over 35.1 ps (search) and 44.9 ps (slices). The latest sinks are the hub's gated registers, which the gate groups of the trial above shorten. ``make check-flat-timing`` fails in all four runs with the top's own misses (setup -213.4 ps at SS in ``func``, hold -120.1 ps at SS in ``shift``), and the ECO revision's runs read within 2 ps of the base's.

Fourth attempt at the stream port region (trial)
================================================

The cause of the 90 um trial's overflow was looked for first, with quick global routes at the stage's layer settings on that trial's databases. Its placed block routed with no overflow, so the overflow came with the clock tree. On its tree database (before hold repair) the router found 716 overflows: 37 nets whose M4 pins lay beyond the channel (the pins at three tracks spanned 85.1 to 109.0 um against a channel of 90.9 to 103.0 um) ran east over the slices through boxes without capacity instead of turning in the margin, and the rest stood at x = 9 to 20 and 80 to 90 um. Besides the members, 1,269 other cells (204 um2) stood in the region's and spill rows and took the free sites, and on the release build 1,672 hold buffers (124 um2) stand on the port stages' nets.

The trial (branch ``trial/region-50um``, commit 1934f8f, not in the build) took each of these up: a region of 50 um with 16.2 um of spill rows, the members laid into their strips from the west with one free site between neighbours so that each row keeps a free span at its east end, a placement blockage over the region and spill rows while the stage's global placement runs, removed as soon as it returns, the members freed right after it, and the M4 stream pins two tracks apart (89.1 to 105.0 um).

==============================================  ======================  =====================
Figure                                          90 um trial             50 um trial
==============================================  ======================  =====================
Members outside the region, farthest            0, 91.7 um              0, 55.3 um
Other cells in the region and spill rows        1,269 (204 um2)         267 (29.6 um2)
Overflow, quick route of the placed block       0                       202
Hold buffers of the tree stage, without a site  n/a                     178 of 5,262
Place stage setup into the port stages, SS      +134.7 ps               +128.3 ps
==============================================  ======================  =====================

The clock tree stage stopped on DPL-0036 (91 result stage registers, 25 load stage registers and 24 hold buffers among the 178 cells), so the trial reached no global route after the tree. The placed block's overflow lay at the region's east end (x = 40 to 55 um), where 613 to 702 nets cross the channel on M2, M4 and M6 against about 565 tracks, beside a column of supply via stacks at x = 51.45 um. Lighter strips at the region's east end, or a longer region with more spill rows, were not tried.

Post-route repair with the full route
=====================================

``make final-fpi_top`` ran the top again on the partitions of this build with the flow of commit 4798187, whose post-route repair measures the clock alignment in a session of the slow corner alone, aligns ``axil_clk`` in both modes at the clock multiplexer's inputs, and sends a round whose detailed route stops three times on DRT-1231 to a full route in a session of its own. The stages up to the detailed route gave the route of commit dd1d412 again (the same alignment figures, to 0.1 ps). Round 1 read, on the repair's own estimate::

   eco: round1_before   ss  setup  -229.0 ps at  574 endpoints  hold    -4.1 ps at   98 endpoints
   clock alignment: u_clocking.u_axil_mux.u_mux     47 registers at  659.1 ps in function,  693.0 ps in test
   clock alignment: u_clocking.u_axil_mux.u_mux 3 delay buffers taken out behind it
   clock alignment: u_clocking.u_axil_mux.u_mux/B2 (test) 1 of 1 delay buffers taken out
   eco: round1_repaired ss  setup   -10.4 ps at   49 endpoints  hold     0.0 ps at    0 endpoints
   eco: round1_repaired ff  setup     0.0 ps at    0 endpoints  hold   -57.8 ps at   15 endpoints

Its incremental detailed route stopped three times on DRT-1231, on the same scan pins as before (``u_load.u_buffer.head_data[22]/SI`` first), and the full route in a new session took 1,810 s and left no violation. The routed block then read setup -22.7 ps at SS, but hold -157.5 ps at SS and 106 pins over the slew limit, where the estimate had read none. Round 2 found 721 cells without a site after its repair and legalized only after freeing 2,829 cells around them (762 s), its incremental global route took 1,063 s, and its detailed route started with 96,094 violations and stopped again on DRT-1231. It was stopped there, so the eco stage has no stamp and the final stage did not run by make.

Round 1's routed block was then taken through the final stage (``flow/final.tcl``) and a whole ``signoff run`` by hand, outside ``build/``, to judge the change:

=============================  ========================  =========================================
Figure                         Top of commit dd1d412     Round 1 of commit 4798187, full route
=============================  ========================  =========================================
Setup slack, SS                -229.5 ps (571)           -534.7 ps (178), ``s_dense_tdata[25]``
Output setup, SS               -100.6 ps (3)             -495.7 ps (17), ``m_result_tdata[99]``
Hold slack, func               -33.5 ps                  -183.4 ps (FF), result stage scan path
Hold slack, AXI4-Lite, shift   -101.5 ps                 -20.0 ps
Port skew, SS                  93.2 ps (128 of 490)      197.2 ps (48 of 490)
Clock slew, TT                 271.4 ps (70 pins)        755.3 ps (70 pins)
Slew pins over the limit, SS   114                       106, worst 1,476 ps (``wire671/A``)
Wire length                    467,490 um                489,500 um
Verdict                        OPEN, 26 passed           FAIL (``record``), 25 passed
=============================  ========================  =========================================

The alignment did its part: ``axil_clk``'s registers moved to 610.1 ps in function and 625.8 ps in test against ``clk``'s mean of 614.2 ps (round 2's measurement), and the AXI4-Lite shift hold miss fell from -101.5 to -20.0 ps. Round 2 would have taken one more delay buffer out ahead of the test input. The rest is worse. The full route placed the repair's buffers on wires the estimate had not foreseen: the dense stage's cells stand in the east channel, 200 um from their pins, and ``s_dense_tdata[25]`` now drives 73 fF straight into a repeater (537 ps at the port), and the result stage's clock leaf at the north margin rose to 755 ps of slew, which is the func hold miss in the result stage's scan chain and the port skew. Both follow from the stages' cells standing outside their region. The repair's estimate (setup -10.4 ps) therefore says little about this top until the stages stand beside their pins, and the full route does not give back the route stage's quality on it. The second round's buffers named ``clock_align_*`` could not be taken out again, since only the tree's ``clock_delay_*`` cells were counted as delay buffers; the alignment now counts both.


Port stages without port-driven clock gates
===========================================

The whole sign-off run of the top of commit dd1d412 missed setup at SS by 229.5 ps from ``m_result_tready`` into the result stage's clock gate enables. The gates were clocked at 320 ps against a mean clock arrival of 653 ps, so the input had about 100 ps of its 489 ps left at the gate::

   -0.2295 u_result_port.u_buffer.u_spare_gate.u_icg <- m_result_tready
   -0.2228 u_result_port.u_buffer.u_head_gate.u_icg  <- m_result_tready
   -0.1506 u_load_port.load_open                     <- s_load_tdata
   -0.1353 u_load_port.u_buffer.u_spare_gate.u_icg   <- u_clocking.u_core_sync.stage2_n
   -0.0628 u_accumulate.g_lane (125 endpoints)       <- u_gather.lane_slot

Commit bf815ea held all six entries of the three port stages with enable muxes. Its tree stage stopped: hold repair inserted 6,412 buffers and 19 found no site (DPL-0036), as a review of the change had predicted from the region's room (findings R22 to R26 of *Design review*). Commit 961f57f keeps the gates where their enables can come from registers: every entry loads whenever it is free and the valid flags alone follow the port, so only the result stage's head, whose enable is the pop from ``m_result_tready``, has enable muxes (138). The top's tree stage also legalizes again with a longer reach when cells find no site.

The top was then built by ``make final-fpi_top`` at 7 threads on the partitions of the release build (their stamps up to date), its whole sign-off run made by ``make signoff-fpi_top SIGNOFF_FLAGS=--record``, and the ECO top by ``make eco-final-fpi_top`` and ``make signoff-fpi_top_eco SIGNOFF_FLAGS=--record``. The tree stage inserted 7,605 hold buffers and legalized them in its first attempt, so its longer reach was not used. The post-route repair's first round stopped once on DRT-1231 (``u_registers.counter[24]/SE``), left 768 router violations in its second attempt and was routed again from the start in a session of its own, which left none. Its second round added 373 cells and routed clean incrementally. The repair's own extraction read::

   eco: round1_before ss  setup   -35.1 ps at  641 endpoints  hold   -41.7 ps at   22 endpoints   125 pins over slew, capacitance or fanout
   eco: round1_before ff  setup     0.0 ps at    0 endpoints  hold   -88.6 ps at   79 endpoints    60 pins over slew, capacitance or fanout
   eco: round2_after ss   setup   -51.3 ps at  147 endpoints  hold     0.0 ps at    0 endpoints     2 pins over slew, capacitance or fanout
   eco: round2_after ff   setup   -32.7 ps at    1 endpoints  hold   -29.0 ps at   10 endpoints     1 pins over slew, capacitance or fanout

=============================  ========================  ==========================================
Figure, whole sign-off run     Top of commit dd1d412     Top of commit 961f57f
=============================  ========================  ==========================================
Setup slack, SS                -229.5 ps (571)           -271.1 ps (139), 16.6 ns in all
Setup slack, TT and FF         not recorded              -115.1 ps (28), -33.2 ps (1)
Hold slack, func               -33.5 ps                  -0.4 ps at FF (1)
Hold slack, shift              -101.5 ps                 -12.9 ps at SS (1), AXI4-Lite input
Port skew, SS                  93.2 ps (128 of 490)      116.7 ps (6 of 489), result stage's head
Clock slew, TT                 271.4 ps (70 pins)        318.4 ps (66 pins), ``u_accumulate.result_data``
Slew pins over the limit, SS   114                       2, worst 334.4 ps (``wire21811/A``)
Wire length                    467,490 um                488,440 um
Verdict                        OPEN, 26 passed           OPEN, 26 passed
=============================  ========================  ==========================================

Every setup miss at SS is now ``m_result_tready`` into the result stage's head entry (139 endpoints), and the hub's own misses of the top of commit dd1d412 (474 endpoints from ``u_gather`` into ``u_accumulate``, up to -62.8 ps) were repaired after the route. The worst path spends 624 ps from the port to the register, most of it on wires: the port's buffer drives 20.8 fF, the enable's tree three more long nets, and the last mux 20.4 fF to its register. The result stage's registers still stand over the region and the hub's west edge (116 of 281 in the region at the place stage), so the pop reaches 138 scattered muxes, and the same spread gives the head's clock leaves their 94 ps and the port skew of 6 registers. Without port-driven gates the misses are now on the stage's placement alone, which the trial below addressed and which is open. The clock slew is again the leaf of ``u_accumulate.result_data`` at the north margin. The top's first whole run failed ``levels`` only because the partitions' sign-off runs came from before the change of the top's RTL, which their benches read. Both partitions were run again (SIGNOFF PASS, with the same figures), and the top's run repeated after them passed ``levels`` with the figures above.

Exclusive region with its cells laid before global placement (trial)
--------------------------------------------------------------------

The region of the fourth attempt (50 um with 16.2 um of spill rows, its cells laid into its rows before global placement and held while the stage placed the rest, M4 stream pins two tracks apart) was tried again on the RTL of commit 961f57f with the region exclusive, so that the legalizer keeps repair and hold buffers out of the members' rows (branch ``trial/region-exclusive``, not in the build). Its place stage read +21.7 ps of setup at SS on the placement estimate, against -150.3 ps for the build's region, where only 116 of the result stage's 281 registers and none of the dense stage's stood in the region. The tree stage's hold repair then inserted 6,218 buffers, 271 cells found no site, and the second legalization, with the longer reach, moved cells by 35,516 um in all and at most 60.4 um. The global route ended with 86,517 overflows and 856,481 um of wire, against none and 562,104 um on the build, so the stage stopped. The exclusive region keeps the stages beside their pins, but the mouth of the west channel then has no room for the hold buffers of the stages and the crossings.

The longer reach of the tree stage's legalization is given to ``detailed_placement -max_displacement`` in microns, not in sites, so it is 2,000 by 400 um rather than the 108 um that the comment in ``flow/fpi_top/cts_trunk.tcl`` states, and the comment on the eco stage's second legalization (1,000 by 200, stated as 54 um) has the same error. The build's tree stage never needed the second legalization. Both comments are to be corrected when those stages run again, since a change to either file starts its stage again.

Port branch delay beside the clock pin, with the stages laid into their region (trials)
---------------------------------------------------------------------------------------

The tree stage's hold repair puts its buffers for the port stages' inputs into the rows of the west channel's mouth. On the tree database of the top of commit 961f57f, 1,803 cells that are not members of the stream port region stand in the region and its spill rows, 1,285 of them hold buffers, and every bit of ``s_load_tdata`` has seven hold buffers between its pin and its input buffer. The load stage's spare entry is the cause, since its registers are clocked late. The hold check from ``s_load_tdata[5]`` at SS on that database read::

   u_load.u_buffer.head_data[102]/CLK, the input delay's reference   607.1 ps
   u_load_port.u_buffer.spare_data[5]/CLK                             719.9 ps
   slack (VIOLATED)                                                   -76.5 ps

The stages' clock gates hang on a root beside the clock pin, which is reached at about 185 ps, so the branch balance puts 16 to 19 delay buffers ahead of each gate, in the mouth. On the tree database of trial 1 below, the legalizations after the balance had spread the spare gate's chain over 147.5 um of wire (the other gates' chains over 28.1 to 64.4 um), and all 16 leaves behind that gate stood at 757.5 to 763.5 ps against a median leaf of 681.2 ps (the timer's arrival at SS, midway between early and late).

The trials take the region of the fourth attempt: the members laid into a 50 um region before global placement and held while the rest is placed, the region inclusive as in the build, and the M4 stream pins two tracks apart. Trials 2 to 4 add a shared delay. The least shortfall of the branches behind the stages' clock root goes in ahead of that root's first buffer, beside the clock pin, in rounds that each take four fifths of what is left, and each gate then takes only the rest (``clock_shared_delay`` in ``flow/fpi_top/cts_trunk.tcl``, read by ``flow/clock_balance.tcl``). Trial 1 ran the flow files of commit 904e6c6 on the RTL of commit 961f57f. Trial 2 is commit bdd295b (branch ``trial/region-inclusive-laid``), and trials 3 and 4 are commits caee8bc and 57b692b (branch ``trial/region-40-laid``). Each was built by ``make groute-fpi_top`` in a build of its own on the partitions of the build, and none is in the build.

==============================================  ============  ===============  ===============  ===============
Figure                                          Build         Trial 1          Trial 2          Trial 4
==============================================  ============  ===============  ===============  ===============
Region length, rows into the channel            40, 50.8 um   50, 66.2 um      50, 66.2 um      50, 50.8 um
Members laid before global placement            no            yes              yes              yes
Shared delay beside the clock pin               no            no               15 buffers       14 buffers
Place stage setup, SS, ideal clocks             -150.3 ps     +21.7 ps         +21.7 ps         +20.9 ps
Hold buffers of the tree stage                  7,605         6,218            5,954            4,874
Cells without a site after hold repair          none          269              76               80
Second legalization, total and largest move     not needed    35,101, 60.3 um  13,674, 54.9 um  20,776, 96.6 um
Tree stage setup, SS, placement estimate        -242.2 ps     -73.9 ps         -2.3 ps          -69.4 ps
Global route overflow                           0             88,998           63,055           38,363
Global route wire                               562,104 um    861,757 um       805,760 um       749,393 um
==============================================  ============  ===============  ===============  ===============

The shared delay did what it was meant to. With it the stages' hold buffers in the region and its spill rows fell to 881 on trial 2, with three on each bit of ``s_load_tdata`` instead of seven, and the cells that found no site after hold repair fell from 269 to 76. Trial 3 laid the members into the build's 40 um region, and its global placement stopped, since the laid members did not fit (``FLW-0035 stream port region: strip 0 is full``). Trial 4 keeps the 50 um region but ends its rows where the build's end. A quick global route of its placed block (30 congestion iterations, outside the flow) found 56 overflows, at the region's east end. After the tree stage, the members still did not all fit beside their own hold buffers (34 load stage and 16 result stage registers among the 80 cells without a site), and the second legalization moved cells by up to 96.6 um. Of the global route's 38,185 reported overflows, 31,006 lie in boxes with no capacity over the west slices around the mouth (x = 0 to 60 um, y = 60 to 120 um), where nets from the mouth's cells were routed over the partitions. The global route stage then stopped on EST-0005, as on trial 1, since the flow does not go on from an overflowed route.

The mouth of the 11.88 um channel holds either the laid stages or their hold buffers and the channel's crossing, not both. Laying the stages gives the timing the stream ports need at placement (+20.9 against -150.3 ps), and the shared delay takes the delay chains and half of the input hold buffers out of the mouth, but neither frees the tracks around the mouth. The next attempt therefore took cells out of the mouth.

Result stage alone in the region (trial 5)
------------------------------------------

Trial 5 (commit dfb1b77, branch ``trial/region-40-laid``) lays only the result stage, whose ``m_result_tready`` path is the one that misses, into the build's 40 um region with its 10.8 um of spill rows: 855 cells, 282 of them registers and clock gates, with the port buffers of ``m_result_*``. The load and dense stages, whose inputs have 380 and 420 ps of budget, are left to the placer and the hub's tree, and the shared delay is kept for the result stage's gates. It was built by ``make final-fpi_top`` in a build of its own on the partitions of the build.

=============================================  ================  ================
Figure                                         Build             Trial 5
=============================================  ================  ================
Place stage setup, SS, ideal clocks            -150.3 ps         +20.2 ps
Hold buffers of the tree stage                 7,605             5,474
Cells without a site after hold repair         none              none
Tree stage setup, SS, placement estimate       -242.2 ps         -0.0 ps
Global route overflow, wire                    0, 562,104 um     0, 568,843 um
Global route stage setup, SS, estimate         -232.4 ps         -134.9 ps
Detailed route                                 1,329 s, clean    1,151 s, clean
Post-route repair, round 1, SS before          -35.1 ps (641)    -103.8 ps (714)
Post-route repair, round 1, SS after repair    -52.0 ps (124)    0.0 ps
Post-route repair, round 1, SS after routing   -51.5 ps (151)    -2.8 ps (5)
Same, worst hold after routing, FF             -48.2 ps (44)     -57.2 ps (13)
=============================================  ================  ================

Endpoint counts are in brackets. The figures up to the post-route repair are the flow's own, on its estimates and its extraction with every corner loaded, which read the ``m_result_tready`` path far more kindly than sign-off did on the build (-35.1 ps before its repair against -271.1 ps signed off), so they compare the two tops but do not predict sign-off. The worst path on the global route's estimate is no longer ``m_result_tready`` but ``u_result_port.beat_ready`` into the gather entries' clock gate enables in the hub (-134.9 ps), a register that now stands in the mouth and crosses the channel. The incremental route of round 1 left 839 violations and the block was routed again from the start, as on the build. The full route left no violation, and on the flow's extraction after it setup read -2.8 ps at SS on 5 endpoints, where the build read -51.5 ps on 151 at the same point. The second round was stopped before it ended, when the machine that held the trial's build was replaced, so the trial has no final stage and no sign-off run of its own. Its sources, with the change of the next section, are those of the release 1.1 build.

Clock wire resistance in the top's tree stage
---------------------------------------------

The flat insertion delay missed 595 ps on every routed top, and the tree stage's branch balance set its target near 650 ps (646.9 ps on trial 5). The balance runs on the placement estimate, which after the tree is built took the platform's clock wire of 51 ohm/um, the resistance of M2, while the top's trunk and branches are routed on M5 (19 ohm/um) for hundreds of microns. Timer sessions on the routed database of release 1.0 at SS, from scripts that are not in the repository, read:

* the trunk buffers' inputs at 18, 53, 82, 113, 148, 178, 205 and 232 ps, then 87 ps of delay buffers ahead of the last trunk buffer, the search partition's clock pin at 346 ps against 284 ps without them, and the slices' pins at 411 to 415 ps behind about 151 ps (seven ``BUFx2``) of balance delay;
* 2,058 clock delay buffers in the top;
* with every delay buffer taken out, the top's registers at 338 to 669 ps: the 128 registers of ``u_accumulate.result_data`` at 532 to 669 ps, behind one leaf net that a repair buffer drove over 95 um, the gather entries at up to 583 ps and the rest at up to 549 ps; the search partition's sinks at about 518 to 553 ps and the slices' at 469 to 514 ps.

On the tree database of trial 6, built like trial 5, the estimate with M5's resistance read the trunk's stages within about 5 ps of the routed top, where the platform's estimate read the gated branches about 100 ps later. Trial 6 also grouped the hub's clock gates by place (commit 0e0443f), which had lowered the target by 46 ps on an earlier placement: on trial 5's placement the target rose from 646.9 to 650.6 ps, so the groups stay out of the flow.

Since commit af5322f the top's tree stage keeps M5's resistance for the clock after the tree is built (``flow/cts.tcl``); the partitions keep the platform's estimate, on which their short leaves were balanced. The release 1.1 build is the first top built so:

=============================================  ================  ==================
Figure                                         Trial 5           Release 1.1 build
=============================================  ================  ==================
Place stage setup, SS, ideal clocks            +20.2 ps          +20.2 ps
Branch balance target, clk                     646.9 ps          542.1 ps
Branch means after the balance                 not kept          532.4 to 551.8 ps
Leaf balance target (90th percentile)          not kept          548.3 ps
Clock delay buffers after the tree stage       not counted       998
Hold buffers of the tree stage                 5,474             1,977
Tree stage setup, SS, placement estimate       -0.0 ps           -55.4 ps (1)
Global route overflow, wire                    0, 568,843 um     0, 557,973 um
Global route stage setup, SS, estimate         -134.9 ps         -159.9 ps
Detailed route                                 1,151 s, clean    2,159 s, clean
Post-route repair, round 1, SS before          -103.8 ps (714)   -56.9 ps (708)
Post-route repair, round 1, SS after routing   -2.8 ps (5)       -46.5 ps (52)
Same, worst hold after routing, FF             -57.2 ps (13)     -68.0 ps (11)
Post-route repair, round 2, SS after routing   not reached       -67.0 ps (10)
Same, worst hold after routing, FF             not reached       -54.9 ps (4)
Sign-off, setup at SS                          not reached       -8.8 ps (8)
Sign-off, hold                                 not reached       -5.9 ps (2), SS shift
Sign-off, port skew at SS, limit 46.85 ps      not reached       57.4 ps (11 of 491)
Sign-off, clock slew at TT, limit 60 ps        not reached       176.5 ps (8 of 7,870)
Sign-off, electrical                           not reached       every limit met
=============================================  ================  ==================

The tree stage's one miss is ``u_registers.counter[33]`` into ``s_axil_rdata[31]``, a read of the counters through 27 levels into an ``axil_clk`` register, which the balance now clocks at 534 ps instead of after ``clk``'s mean. On the global route's estimate the worst paths are, as on trial 5, from ``u_result_port.beat_ready``, which stands in the region, across the channel into the gather entries' clock gate enables in the hub.

The post-route repair's figures are the flow's own, from one session with every corner loaded. Its worst paths in both rounds were reads of the counters into ``s_axil_rdata`` (setup at SS) and the same registers' hold at FF, which the flow cannot both repair. Sign-off, one corner a session, timed the worst of them, ``u_registers.counter[33]`` into ``s_axil_rdata[31]``, at +41.2 ps against the flow's -67.0 ps, and found no hold miss in ``func``. This fits the tool's known behaviour that in a session with several corners a divided clock takes the slow corner's latency up to its divider at the fast corner too, so that the flow sees hold misses into ``axil_clk`` registers that sign-off does not, and the hold buffers that it adds for them cost setup. Whether the repair of those paths in one session a corner would remove the miss was not tried.

Post-route, the clock alignment read ``clk``'s mean at 543.3 ps at SS over 7,823 registers in round 1, against the balance's target of 542.1 ps on the estimate, and took one delay buffer out of the result stage's spare gate and two behind the clock multiplexer. In round 2 it read the mean at 517.3 ps, which the first round's repair had moved by resizing, and took out the port branch's two and the spare gate's last delay buffers.

The whole sign-off run of the top of this build ends SIGNOFF OPEN with slack and clocks open and electrical passing:

* setup at SS misses by 8.8 ps on 8 endpoints (13.2 ps in all): ``s_load_tdata[10]`` into the load stage's head entry, and ``u_gather.rotation[0]`` into slice 3's gather request entries by up to 1.5 ps;
* hold in ``shift`` at SS misses by 5.9 ps on 2 endpoints, ``s_axil_arvalid`` into ``s_axil_rdata[28]`` and ``[29]``;
* the port skew at SS is 57.4 ps on 11 of 491 port registers, and the clock slew at TT 176.5 ps on 8 register clock pins, all at the load stage's spare entry: ``u_load_port.u_buffer.spare_data[15]`` stands at 6.5, 2.7 um, in the south margin at the foot of the west channel, and others of its 130 registers stand in the north margin at the channel's head (13.4 to 22.9 um east, 191.7 um north) and across the hub up to 252.9 um east. The load stage's pins are on the west edge at 92 to 103 um north. The stage is left to the placer, which puts some of its registers into the channel, where no rows stand, and legalization moves them to the nearest free rows, at the channel's two ends. Their leaves are long, late and slow.

The flat insertion delay was measured by ``scripts/clock_tree.tcl`` on the build's sign-off folders, flat at SS, which is the judged run of ``make check-clock-tree``, started by hand beside the build while the build's own checks waited for the tops' sign-off runs. ``clk`` reaches its sinks at 505.4 to 620.6 ps with 115.2 ps of skew (release 1.0: 580.0 to 783.9 ps, 203.8 ps), and ``axil_clk`` at 561.7 ps. The top's own registers lie at 505.4 to 620.6 ps, the search partition's sinks at 526.5 to 561.6 ps and the slices' at 525.8 to 574.5 ps. Of the 45 sinks over 595 ps, 17 are registers of ``u_accumulate.g_return[3]``, 12 the load stage's scattered spare entry, 11 of ``u_load.coord_xyz`` and 3 of the gather scheduler's queue count and ready. The other sinks lie within 89.6 ps of the earliest.

The run's verdict is SIGNOFF FAIL: besides slack and clocks, which are open, ``electrical`` failed its pending item alone, since the build's ``signoff/pending`` still held the row of release 1.0 for it and nothing failed under it. The row is removed since. DRC was clean on the 156 of 780 windows that the run sampled, IR read 1.292%, the mutants check caught 28 of 30, and the cell area was 6,440.2 um2.

The ECO top of the same build ends with the same clocks, and setup at SS misses by 20.2 ps on 13 endpoints (``u_slice0/wr_ready`` into ``u_load.wr_valid[0]``), with the ECO slices' views.

Result stage's ready left to the placer (trial 8)
-------------------------------------------------

On the global route's estimate of the build the worst paths started at ``u_result_port.beat_ready``, which stood in the region at 40.8 um east, and crossed the channel into the gather scheduler's result handshake through 11 to 14 levels. Trial 8 (branch ``trial/beat-ready-free``, commits 91ad670 and 45e2bd6) leaves that register and the logic that feeds it out of the region, on the sources of the build. The placer put it in the hub at 142.8 um east. The place stage read +16.2 ps, the tree stage's balance target 531.3 ps with 1,914 hold buffers and -15.0 ps of setup on its estimate, and the global route no overflow with 558,128 um of wire and -123.4 ps on its estimate, the worst paths now ``s_load_tdata`` into the load stage. The first run of its post-route repair stopped because the clock alignment looks for a branch root above every register of the result stage (FLW-0041 on ``beat_ready``); with the alignment leaving the excluded register to the hub's tree, the repair ran again. Its first round's repair read -13.0 ps of setup at SS on 72 endpoints and -26.6 ps of hold at FF on 11 on the flow's estimate before routing; its later figures were not reached before this record was written. The sign-off of the build timed no ``beat_ready`` path among its misses, so the trial is not needed for them.
