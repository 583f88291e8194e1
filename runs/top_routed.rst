Routing and sign-off of the top
===============================

The top was built on the partitions of commit 60405dc in ``build/``: placement, the clock tree with its own trunk (*Clock tree of the top*), one global route without the repair round (``groute_repair`` 0), detailed route, fill and GDS, then a whole ``signoff run signoff/fpi_top.toml`` (``build/signoff/fpi_top/``). The stages were run one by one with ``openroad`` at 4 threads from the flow of commit 029044e, because ``make`` would first have rebuilt the partitions for a change to the global-route script that does not touch them.

========================================  ==========================
Stage                                     Time
========================================  ==========================
Clock tree, with setup and hold repair    3,658 s
Global route (no repair round)            348 s
Detailed route and antennas               2,302 s, 0 violations
Final (fill, GDS merge)                   84 s
Whole sign-off run, 6 jobs                about 30 minutes
========================================  ==========================

The global route had no overflow. The west channel (finding R7) carries 196 nets on 747 tracks (M2 95 on 311, M4 75 on 249, M6 26 on 187), against 154 nets after the repair round of the earlier top.

Sign-off
--------

The run ends SIGNOFF FAIL, with 24 checks passed, IR failed, and slack, clocks, electrical, levels and record open. DRC (0 judged markers, 62,689 in the rules that stock blocks break too), LVS, routing, antenna, the grid, equivalence, crossings, the gate-level simulation and the bench all passed. The lines::

   fail setup/func/SS: -0.55075 ns (at least 0), u_gather.rotation[0]$_SDFF_PN0_/QN to u_gather.g_request[1].u_buffer.head_data[3]$_DFF_P_/D; 2607 of 15298 endpoints miss
   fail hold/func/FF: -0.2651 ns (at least 0), u_gather.lane_slot[1]$_SDFF_PN0_/QN to u_gather.g_request[2].g_tag[5].tag[5]$_DFF_P_/SI; 613 of 15297 endpoints miss
   fail hold/shift/SS: -0.45688 ns (at least 0), u_registers.s_axil_rdata[0]$_SDFFCE_PP1P_/QN to u_gather.g_request[3].g_tag[0].tag[6]$_DFF_P_/SI; 466 of 15297 endpoints miss
   fail output_setup/func/SS: -0.15145 ns (at least 0), u_search/scan_out[0] to scan_out[4]; 4 of 202 endpoints miss
   fail port_skew/func/SS/clk: 0.062605 ns (at most 0.04685), u_accumulate.result_data[111]$_DFF_P_/CLK at 0.5431, mean 0.6058; 42 of 753 port registers over
   fail slew/func/TT: 116.5 ps (at most 60), u_accumulate.result_data[125]$_DFF_P_/CLK; 29 of 7258 pins over
   fail slew/func/SS: 308 pins over; worst _25558_/B 1.265 ns (at most 0.32)
   fail drop/VDD: 2.581 % (at most 2), 18.1 mV at u_search (345.062, 86.256)
   fail drop/VSS: 2.509 % (at most 2), 17.6 mV at u_search (344.891, 91.639)

The levels check stays open because neither partition's own run passes. Power on the workload is 187.6 mW; the top has 40,333 cells, 93,244 with the partitions.

The project's own checks on this build:

=====================================  =============================================================
Check                                  Result
=====================================  =============================================================
``make check-clock-tree``, flat, SS    FAIL: ``clk`` 569.3 to 957.4 ps (595 ps), skew 388.1 ps
                                       (100 ps); ``axil_clk`` 844.9 to 846.8 ps (714 ps). The
                                       partitions' registers lie at 581.6 to 699.4 ps, the top's
                                       own at 569.3 to 957.4 ps
``make check-flat-timing``             FAIL in all four runs: setup -550.8 ps at SS func, hold
                                       -287.5 ps (SS func) to -265.1 ps (FF func), -203.0 ps at FF
                                       shift; the worst paths are the top's own
``make check-layout-fpi_top``          FAIL on summed IR (3.826% VDD, 3.654% VSS under
                                       ``fpi_search``, against 3%); utilization, channels (11.88
                                       um), pins and SLVT (3.6%) pass
``make scan-shift-fpi_top``            PASS: 24 of 24 chains on the final netlists, 446 to 1,814
                                       flops
=====================================  =============================================================

Cause and next step
-------------------

The setup misses come from the top's own tree. Its ``u_gather`` tag registers are clocked at up to 957 ps while the registers that feed them stand near 570 ps, and the global route's repair round, which would have taken up part of it, was skipped after it made no first round in 25 minutes. Hold in shift mode runs from the divided domain's registers into ``u_gather`` scan chains. The top's IR drop is worst over the search partition. The earlier top, on the partitions of commit 0d04ba1, read 0.63%; the cause of the rise has not been found. The next build of the top should take the far-leaf move and the post-route repair stage, and balance the ``u_gather`` branches before the leaf pass.

The build of commit cae6177
---------------------------

The partitions were rebuilt with the moved far leaves, the new grids and the post-route repair stage, and both end their whole runs SIGNOFF PASS. The top was then built on them by ``make final-fpi_top`` at 8 threads, with the east channel's mouth cleared (*Mouth of the top's east channel*). Round 1 of the post-route repair routed clean, and round 2 stopped in legalization (``DPL-0036`` on 17 buffers that ``repair_design`` had placed, after 151 locked cells around 34 others were freed), so ``make`` ended at the stage ``eco`` with no stamp. The final stage was run on round 1's database with ``openroad flow/final.tcl``, and the whole run with ``signoff run signoff/fpi_top.toml --record``.

========================================  ==========================
Stage                                     Time, 8 threads
========================================  ==========================
Clock tree, with setup and hold repair    1,628 s
Global route (no repair round)            72 s, no overflow
Detailed route and antennas               1,169 s, 0 violations
Post-route repair, round 1                1,856 s, 0 violations
Whole sign-off run, 10 jobs               about 14 minutes
========================================  ==========================

``scripts/route_detours.py`` found no net on the global route with more than 100 um of detour (12 over 50 um). Round 1 of the repair took setup at SS from -163.3 ps at 1,484 endpoints to -35.1 ps at 483 on its own extraction, and the pins over the slew limit from 112 to 54. Its hold figures, -368.4 ps at FF on 34 endpoints, are read with ``test_mode`` and ``scan_en`` free and are not seen in either mode at sign-off.

The run ends SIGNOFF FAIL: 23 checks pass, DRC fails, and slack, clocks, electrical and IR are open. The lines::

   fail setup/func/SS: -0.18499 ns (at least 0), s_load_tuser to u_load.u_buffer.head_data[128]$_DFF_P_/D; 386 of 15299 endpoints miss
   fail output_setup/func/SS: -0.16256 ns (at least 0), u_accumulate.result_data[38]$_DFF_P_/QN to m_result_tdata[38]; 16 of 202 endpoints miss
   fail hold/func/SS: -0.12649 ns (at least 0), scan_in[0] to u_registers.s_axil_rdata[19]$_SDFFCE_PP0P_/SI; 1 of 15298 endpoints miss
   fail output_hold/shift/SS: -0.13089 ns (at least 0), u_registers.s_axil_rdata[31]$_SDFFCE_PP0P_/QN to s_axil_rdata[31]; 37 of 202 endpoints miss
   fail port_skew/func/SS/clk: 0.047741 ns (at most 0.04685), u_accumulate.result_data[48]$_DFF_P_/CLK at 0.5101, mean 0.5578; 4 of 753 port registers over
   fail slew/func/TT: 77.816 ps (at most 60), u_accumulate.g_return[1].products[156]$_DFF_P_/CLK; 2 of 7258 pins over
   fail slew/func/SS: 54 pins over; worst u_accumulate.result_data[26]$_DFF_P_/SE 0.742 ns (at most 0.32)
   fail drop/VDD: 2.5903 % (at most 2), 18.1 mV at u_search (345.062, 86.256)
   fail rule/M4.W.3: 50 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (341.02, 78.91) in fpi_top

=====================================  ======================  ======================
Figure, whole sign-off run             flow of 029044e         flow of cae6177
=====================================  ======================  ======================
Setup, SS                              -550.8 ps, 2,607 ends   -185.0 ps, 386 ends
Hold, worst of modes and corners       -456.9 ps (shift)       -130.9 ps (shift,
                                                               output ports)
Clock slew at registers, TT            116.5 ps, 29 pins       77.8 ps, 2 pins
Port registers over the skew limit     42                      4
Pins over the slew limit, SS           308                     54
IR drop, VDD                           2.581%                  2.590%
DRC                                    clean                   50 M4.W.3 markers
Levels check                           open                    passes
=====================================  ======================  ======================

The M4.W.3 markers lie over the grid tables of the search partition, whose macro grid became 0.216 um columns at a 1.08 um pitch in commit 7683514. The search partition's own run drew 36 of its 171 DRC windows and none of them held these shapes. The IR drop over the search partition did not change with that partition's new grid (0.67% on its own). That points at the way the top feeds it, which has not been checked. Both stay open in ``signoff/pending``.

