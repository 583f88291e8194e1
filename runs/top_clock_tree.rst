Clock tree of the top
=====================

The top's tree is built by ``flow/cts.tcl`` with the hook ``flow/fpi_top/cts_trunk.tcl``. Latencies below are at SS with placement parasitics, as the tree stage and ``report_clock_latency`` give them, unless a line says otherwise.

Tree builder alone
------------------

The first trees were left to the tree builder, on the partitions' routed abstracts of commit 0d04ba1. The clock enters at the southwest corner. The root buffer was reached at 212 ps, the clock gates were leaves of the register tree at 535 to 715 ps, and the gated registers stood at 700 to 935 ps. The partitions' pins were reached at 342 to 379 ps, so their registers stood near 640 ps. With branch and leaf delays the tree missed setup by 296 ps at the clock-gate enables and left 5,798 hold endpoints up to 511 ps short at FF, whose repair did not end in 20 minutes.

A sign-off run of that top, routed with hold repair off in a build outside ``build/``, on the partitions of commit 0d04ba1, passed DRC (0 judged markers), LVS, routing, antenna, the grid and IR (0.63% against 2%), and failed setup (-513.1 ps at SS), hold (-290.1 ps), clock slew (221.97 ps at 34 pins), port skew (134 of 753 port registers) and electrical slew (64 pins, on wire buffers of the long nets).

Trunk and groups
----------------

The hook builds the trunk itself: six ``BUFx16f`` about 50 um apart along the south margin and up the hub. Its root drives three kinds of load:

========================  ===================================================  ====================
Load                      How it is reached                                    Tree
========================  ===================================================  ====================
Slice clock pins          one buffer each, 3 um outside the slice's edge       none
Search clock pin          a chain of three buffers along the middle channel    none
65 clock gates            a group root at the centre of the gates              tree builder
741 other registers       a group root at the centre of the registers          tree builder
========================  ===================================================  ====================

Each group root is given to ``clock_tree_synthesis -clk_nets`` with every gated net and the clock mux's output net. The tree builder skips a net whose driver is one of its own buffer cells inserted for timing (``CTS-0105``), so the group roots are marked as netlist cells. On the placed top with the same abstracts, the partitions' pins were then reached at 294 to 362 ps before any balance, against 363 to 479 ps when the tree builder built a tree for the five pins itself.

The branch balance then counts each partition's registers at its pin's latency plus the mean of the shortest and longest clock paths in its SS view (196.2 to 295.4 ps for the slice, 213.8 to 286.3 ps for the search partition), and delays the early branches, the register group's root and the partitions' pins towards the latest branch.

The run of commit 60405dc
-------------------------

=====================================  =====================  ==========================
Figure after the tree stage            tree builder alone     trunk and groups
=====================================  =====================  ==========================
Root reached (ps)                      212                    211.8
Partition pins (ps)                    342 to 379             399.5 to 412.3, balanced
Branch target, ``clk`` (ps)            730.0                  624.8
Latency, ``clk`` registers (ps)        640 to 935             346.7 to 804.1
Hold endpoints short before repair     5,798 (repair off)     3,058, worst -579.0 ps
Hold buffers                           none                   7,219
Setup WNS after repair (ps)            -282                   -185.7
=====================================  =====================  ==========================

The worst hold endpoint before repair was the scan input of ``u_registers.s_axil_rdata[24]``, in the divided domain, whose clock reaches it through the divider at 523 to 883 ps of source latency. Hold repair pushed that path's setup to -1,260.5 ps, which setup repair then took back to -185.7 ps. The worst setup paths after the tree run from the input ``m_result_tready`` to the clock-gate enables of ``u_gather``, whose gates are clocked ahead of the registers that the port budget refers to.

Open
----

The ``clk`` registers still spread from 346.7 to 804.1 ps (457 ps of setup skew in the tree stage's report): the leaf pass raised 703 of 807 leaves towards a 661 ps target in four rounds and did not converge. The flat insertion delay and skew are measured by ``make check-clock-tree`` on the top's sign-off run; see the README for the figures. A later change moves each far leaf buffer to the centre of its registers (``relocate_far_leaves`` in ``flow/clock_leaves.tcl``); it was judged on the slice only, and the top has not been rebuilt with it.
