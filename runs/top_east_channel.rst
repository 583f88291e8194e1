Mouth of the top's east channel
===============================

The search partition's traffic leaves the hub through the 11.88 um channel between ``u_slice1`` and ``u_slice3``. On the routed top of commit 029044e (*Routing and sign-off of the top*) the placer had put 2,554 cells (438 um2) in that channel, 968 of them within 37 um of the hub. Its global route had no overflow, yet at the channel's mouth the guides filled the horizontal layers: 324 guides on M2 (311 tracks), 221 on M4 (249) and 111 on M6 (187) at 190 um east, against 172, 143 and 67 at 240 um east.

Nets that needed the mouth went round it. ``scripts/route_detours.py`` compares each net's guide length with the span of its pins (``5_1_groute.guide`` against ``6_final.def``): 75 nets had more than 100 um of detour, all about 300 um, east along the channel, south down the channel beside the search partition, west along the south margin and north into the hub. Two were clock nets of the gates' tree::

   clknet_3_4_0_clock_gates_root_net   pins span 76.2 um, guides 374.5 um
   clknet_3_5_0_clock_gates_root_net   pins span 117.3 um, guides 370.5 um

At SS the first of them put 320 ps of wire ahead of the tag gates of ``u_gather.g_request[2]`` and ``[3]``, whose registers the flat clock check read at up to 957.4 ps, and a data net of the worst setup path (``place3016``, 67 fF) took 501 ps on its own.

Fix
---

``flow/fpi_top/floorplan.tcl`` blocks the first 30 um of the channel from the hub (``east_mouth_length``) and takes out its rows, as it does for the west channel. A partial blockage of the whole channel at 30% was tried first: the channel then held 87 um2 of cells, the hub could not take the rest, and detailed placement failed on 203 cells (DPL-0036).

The trial was built outside ``build/`` on the partitions of commit 60405dc: floorplan, placement, the clock tree without its repair (``TREE_ONLY``), and the global route.

=====================================  ======================  ======================
Figure                                 routed top of 029044e   mouth cleared (trial)
=====================================  ======================  ======================
Cells in the channel (um2)             438                     none in the mouth
Setup WNS after placement (ps)         -40.5                   -18.9
Nets over 100 um of detour             75                      0
Nets over 50 um of detour              103                     13
Clock nets over 100 um of detour       2                       0
Global-route overflow                  0                       0
=====================================  ======================  ======================

The top of commit edb0eac and later is built with the mouth cleared. ``global_route -critical_nets_percentage 10`` was also tried on the earlier placement and gave the same 75 detours.

Clock branches before balancing
-------------------------------

The same trial printed each branch's mean register latency at SS before the branch balance. The 73 branches of ``clk`` ran from 425.8 to 663.5 ps (median 560.9 ps). The latest were ``u_accumulate.u_result_gate`` (663.5 ps), the search partition (639.4 ps, behind a chain of three buffers) and the first lane's slot gates of ``u_accumulate`` (626.6 ps). The balance delays every branch towards the latest, so the registers end near 660 ps, above the 595 ps limit on insertion delay. Giving the gates and registers east of the hub roots of their own did not move the latest branch (663.5 ps), and was not taken into the flow. Meeting the limit needs a shorter path to those late branches, which is still open.
