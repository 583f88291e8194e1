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
