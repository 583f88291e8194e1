Clock leaves of the partitions
==============================

The slice's clock slew (196.75 ps at TT against 60) came from leaves that reach far from their buffers. The placement estimate read one such leaf (``clknet_4_10__leaf_u_write_queue.head_clk``, 16 registers about 50 um from ``clkbuf_4_10__f``) at 54 ps of slew at SS, and the extracted route at 197 ps at TT, with 24.7 fF and 4.8 kOhm of segments against the estimate's 15.1 fF. Such buffers are the last taps of the tree builder's H-tree, which on a gated net drive the registers themselves. Some leaves also carry one of the tree builder's dummy loads, a ``BUFx8`` that drives nothing, and the split in ``flow/cts.tcl`` took them for branches and never looked at them.

Each build below ran the slice from synthesis to a whole ``signoff run`` or to the stage that failed. All are at 4 threads, with the flow named in the row.

======================================  ===========  ===========  =============  ============  ==================  ============  =======
Leaf split                              GR overflow  GR WNS (ps)  Setup SS (ps)  Hold FF (ps)  Clock slew TT (ps)  Slew pins SS  IR drop
======================================  ===========  ===========  =============  ============  ==================  ============  =======
at 55 ps (commit 0d04ba1)               0            n/a          -179.5         -35.4         196.75              37            1.096%
at 45 ps or 30 um, with delays          1,706        n/a          n/a            n/a           n/a                 n/a           n/a
at 45 ps or 30 um                       850          n/a          n/a            n/a           n/a                 n/a           n/a
at 50 ps or 45 um, dummies hide leaves  0            -45.8        -71.0          -32.3         176.68              70            1.043%
at 50 ps or 45 um                       502          n/a          n/a            n/a           n/a                 n/a           n/a
at 50 ps only (commit 60405dc)          0            -104.2       -125.0         -23.4         140.01              65            1.081%
far leaf buffers moved                  0            -66.8        -82.4          -9.7          41.8                13            1.271%
======================================  ===========  ===========  =============  ============  ==================  ============  =======

The global-route overflow is that after the stage's repair, except with the delay buffers, where the first route already overflowed.

The lines of the slice's run of commit 60405dc, whose partition the top uses::

   fail setup/func/SS: -0.125 ns (at least 0), read_data[122]$_DFF_P_/QN to u_products.products[252]$_DFF_P_/D; 47 of 4141 endpoints miss
   fail hold/func/FF: -0.023351 ns (at least 0), u_write_queue.g_slot[1].slot[60]$_DFF_P_/QN to u_write_queue.g_slot[1].slot[42]$_DFF_P_/SI; 25 of 4141 endpoints miss
   fail slew/func/TT: 140.01 ps (at most 60), u_write_queue.g_slot[1].slot[42]$_DFF_P_/CLK; 57 of 1786 pins over
   fail slew/func/SS: 65 pins over; worst _09357_/C1 0.4214 ns (at most 0.32)
   fail drop/VSS: 1.0806 % (at most 1), 7.56 mV at delaybuf_5_clk (63.612, 63.99)

Splitting on reach gave 58 leaves a buffer pair each (116 buffers) once the dummy loads no longer hid them, and the global route after repair overflowed in the bank strips. Moving each far leaf buffer (over 20 um from any of its registers) to the centre of its registers adds no cell, and the slice's global route fell from 151,057 to 140,098 um before repair. The last build passed every clock check: skew 45.5 ps, clock slew 41.8 ps at TT, port skew 21.0 ps. Its lines::

   fail setup/func/SS: -0.082438 ns (at least 0), read_data[76]$_DFF_P_/QN to u_products.products[159]$_DFF_P_/D; 15 of 4141 endpoints miss
   fail hold/func/FF: -0.009707 ns (at least 0), u_write_queue.g_slot[1].slot[72]$_DFF_P_/QN to u_write_queue.g_slot[1].slot[85]$_DFF_P_/SI; 7 of 4141 endpoints miss
   fail slew/func/SS: 13 pins over; worst place2506/A 0.3715 ns (at most 0.32)
   fail drop/VSS: 1.2714 % (at most 1), 8.9 mV at delaybuf_5_clk (63.612, 63.99)

The search partition built from the same flow also ends SIGNOFF OPEN with only IR and the record open (setup +13.4 ps, hold +0.3 ps, clock slew 32.3 ps, skew 51.8 ps, IR 1.246%).

Those builds were made outside ``build/`` from the flow of the commit that adds ``relocate_far_leaves``. The partitions in ``build/``, on which the top was built and signed off, are those of commit 60405dc (row "split above 50 ps only"). The search partition of commit 60405dc ends SIGNOFF OPEN with only IR (1.245% VDD, 1.145% VSS) and the record open: setup +12.3 ps, hold +0.4 ps, clock slew 33.7 ps, skew 56.9 ps.

Open
----

The slice's remaining setup misses run from ``read_data`` through the products' Booth selects, where a single-height scan flop drives 29 fF with 313 ps of slew. Hold and electrical misses are small and are left to a post-route repair stage, which the flow does not have yet. IR drop grows where the clock buffers gather at the slice's centre (``delaybuf_5_clk`` at 63.6, 64.0 um), from 1.081% to 1.271% when the leaf buffers moved.
