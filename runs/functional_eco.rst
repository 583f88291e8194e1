Functional ECO of the slice
===========================

The ECO revision's bank arbitration (interface document, *Bank arbitration in the ECO revision*) is applied to the routed base slice by ``make eco-final-fpi_slice``. The patch ``eco/rtl.patch`` goes to a copy of ``rtl/`` in ``build/eco/rtl``, and ``flow/synth.tcl`` synthesizes it into ``build/eco/fpi_slice/1_synth.v`` (level ``eco/fpi_slice``, whose setup is the slice's own). ``flow/eco_functional.tcl`` then works on ``build/fpi_slice/6_final.odb`` and writes ``build/eco/fpi_slice/5_route.odb``. The flow's own post-route repair (one round of ``flow/eco.tcl``) and final stage (``flow/final.tcl``) run on that block and write ``6_final.odb``, ``.gds``, ``.def`` and ``.v`` under ``build/eco/fpi_slice``.

The RTL patch adds ``head_forced`` and the 5-bit ``head_age`` to the write queue and the two loss terms to ``fpi_slice_bank_enable``. It also lets a slot's clock gate open for every write that arrives behind a head, whether or not the head leaves on that edge, because the slot gates otherwise waited for the arbitration and missed setup by up to 73 ps on the placement estimate. The copy that this writes into the free slot is never read.

The script
----------

No tool computes the patch, so ``flow/eco_cones.tcl`` finds it by simulation. Both netlists are evaluated on 4,096 random patterns from their common cut points (ports, register outputs by register name, clock gate outputs and macro outputs). The endpoints whose patterns differ have changed: 143 of them (the four macros' enables, write enables and addresses, the write queue's head, occupancy, pointers and slot gates, the gather hold, ``wr_ready``, ``req_ready``, ``wr_done``, ``read_valid`` and ``read_select``), and there are five new registers (``u_write_queue.head_age``).

For a changed endpoint whose driving gate feeds nothing else, the script first tries to keep that gate and move one, two or three of its input pins to nets of the patched cone or their complements, choosing the cheapest change, and looks through inverters and buffers to the gate before them. Otherwise the patched gate is copied and its inputs are resolved the same way, back to nets whose patterns the block already has. Of equal nets, one driven by a gate or register wins over a buffered copy, and then the nearest to the endpoint. An endpoint is reconnected ahead of the buffers that only it reads, so the hold buffers in front of the macro pins stay. Gates left without loads are removed back to the cut points. Every endpoint is then compared with the patched netlist once more, and the script stops if any differs.

New cells start at the mean of the pins they connect to, pulled into the nearest bank strip, and are legalized with every other cell locked. The new registers are ``SDFHx1`` flops. Each joins the nearest leaf buffer of its clock (``clkbuf_2_3__f_clk_regs`` for all five), and goes into the shortest scan chain after the nearest flop of that chain, so the chains stay balanced. With only the new cells and the touched nets free, ``repair_design`` and ``repair_timing`` size and buffer the new logic on the placement estimate. The wires of every net whose pins changed are taken off, and ``global_route -end_incremental`` and ``detailed_route`` route them again.

Trials
------

The first attempt copied every changed endpoint's whole cone and added 376 cells for 374 removed, so the script was given the pin moves on kept gates. With those it added 262 cells. That block routed with no violation, but the extracted slack was -172.8 ps at SS, on the slot clock gates, ``wr_ready``, the head's clock gate and ``head_bank``:

::

   eco: ss  setup worst slack  -172.8 ps
   eco: ff  hold  worst slack   -23.0 ps

The worst path ran from ``u_write_queue.occupancy[2]`` through a buffer chain towards a scan output, which the reuse had picked because it ranked equal nets by fanout, and then through five unsized ``NOR2x1`` and ``OAI21x1`` copies with up to 295 ps of slew. Equal nets are now ranked by driver and distance, the new logic is repaired before routing, and the slot gates were changed in the RTL as described above.

The second trial, with these changes, added 243 cells for 140 removed, and the post-route repair round resized or added 21 cells for a setup miss of -41.7 ps at SS on one endpoint and 8 pins over the slew limit. A sign-off run with ``-j 2`` failed only ``mutants`` (22 of 30 caught by the top's testbench) and ``record`` (no row yet), with ``equiv`` and ``rtl`` passed, setup +31.3 ps, hold +10.1 ps and ``eco_cells`` 258. ``scripts/scan_shift.py`` then failed its netlist because all five new flops had joined one chain:

::

   FAIL scan_shift/fpi_slice_eco 4/4 chains, 446 to 452 flops fpi_slice chains differ by 6 flops

The new registers now go into the shortest chain, and the slice testbench of the ECO revision (``eco/fpi_slice_tb.sv``) is listed as an ``[[extra_bench]]``, which brought ``mutants`` to a pass. The third trial is the build below.

==============================  ==============================  ==============================
Figure                          Base revision                   ECO revision
==============================  ==============================  ==============================
Cells (without fill and taps)   12,810                          12,916
Flops                           1,786                           1,791
Cell area                       1,819.0 um2                     1,828.6 um2
Changed endpoints               n/a                             143, and 5 new registers
Cells added, removed            n/a                             246, 140
Pins moved on kept gates        n/a                             288
Cells moved                     n/a                             0
Nets routed again               n/a                             394
Router violations               0                               0
Post-route repair               n/a                             nothing to repair at SS, TT, FF
Scan chains                     446 to 447 flops                447 to 448 flops
==============================  ==============================  ==============================

Sign-off
--------

``signoff run signoff/fpi_slice_eco.toml -j 4`` on the third trial:

::

   FAIL  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for fpi_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL fpi_slice_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``equiv`` proves the layout's netlist against the patched synthesis, and ``rtl`` against the patched RTL. ``frozen`` keeps ports, pins, pin order, outline and clock tree, the five new flops being the tree's only new sinks, and reports 246 cells added, 140 removed, none resized or moved, and 564 nets rerouted. The goal ``eco_cells`` (added plus moved, at most 300) reads 246. The first run of a new configuration has no row in the record, so ``--record`` was run next on the same build. That run wrote the configuration's rows into ``runs/signoff.csv``, with the same figures and every other check passed:

::

   SIGNOFF PASS fpi_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ``record`` check itself has therefore not yet been judged against those rows.

==============================  ==============================  ==============================
Sign-off figure                 Base revision                   ECO revision
==============================  ==============================  ==============================
Setup slack, worst corner       +10.6 ps                        +10.6 ps
Hold slack, worst corner        +10.0 ps                        +9.0 ps
Cell area                       1,819 um2                       1,828.6 um2
Wire length                     121,490 um                      124,130 um
Power                           25.702 mW                       25.702 mW
``dense_cycles``                4,510                           4,510
==============================  ==============================  ==============================

``scripts/scan_shift.py`` passes on the third trial's netlist (4 of 4 chains, 447 to 448 flops, every bit shifted through). The worst setup path is the base revision's own, from ``read_data[43]`` into ``u_products.products[94]``, and the worst hold a shift path at FF between two flops of write queue slot 1. ``mutants`` passes only with the slice testbench: the top's testbench alone catches 22 of 30 (73.3%, at least 85 at a release), because through the top neither condition of the rule is met and no gather is ever held (section *Slice mutants of the ECO revision* of the document on mutants that the testbench cannot catch).

The functional stage took 710 s on 2 threads, 633 s of it in the detailed route, which covers the whole die however small the change.

On the base slice of commit d77646e
-----------------------------------

The ECO was applied again, by ``make eco-abstract-fpi_slice``, to the base slice of the build of commit d77646e, whose clock tree is balanced by threshold swaps (*Clock trees of the partitions*). The script added 246 cells and removed 142, and the post-route repair round found nothing to repair at any corner. ``make signoff-fpi_slice_eco SIGNOFF_FLAGS=--record`` then gave:

::

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS fpi_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==============================  ==============================
Sign-off figure                 Base revision                   ECO revision
==============================  ==============================  ==============================
Setup slack, worst corner       +12.2 ps                        +32.5 ps
Hold slack, worst corner        +9.9 ps                         +9.7 ps
Clock skew                      40.7 ps                         41.6 ps
Cells added, moved (frozen)     n/a                             264, 8 (``eco_cells`` 272)
Cells removed, resized          n/a                             142, 34
Nets routed again               n/a                             674
IR drop                         0.298%                          0.314%
``dense_cycles``                4,529                           4,529
``load_gather_cycles``          8,568                           8,552
==============================  ==============================  ==============================

``frozen`` counts the fill and tap cells that the final stage put back around the new cells, so it reads more cells added and moved than the script. ``make scan-shift-eco`` passed the ECO slice's netlist (4 of 4 chains, 447 to 448 flops), and ``make four-state-eco`` passed the ECO revision's RTL and a netlist of it (none of 12 control outputs unknown).

Envelope of the base abstract
-----------------------------

The top's ECO revision keeps the wires that the top routed against the base slice's abstract, whose obstructions are one rectangle on each layer, the span of the base's shapes (to y = 86.684 um). On the slice of commit d77646e the ECO's net ``eco_net_43`` was routed one track further north, the ECO abstract's rectangles reached 86.729 um, and the top's sign-off found three spacing markers against them along ``u_slice0``'s north edge. The ECO now routes with blockages over the margin outside the base abstract's span, one spacing clear of it on M2 to M6, in its functional route and in its repair round, and they come off before a database is written. ``scripts/check_abstract_envelope.py`` then compares the two abstracts in the ECO abstract stage::

   eco: 15 blockages outside the base abstract's envelope
   eco: 246 cells added, 0 moved, 142 removed, 246 added or moved
   PASS 12 obstructions on 12 layers lie inside the base abstract's, 433 pins alike

The check failed the previous ECO abstract (each of the 12 layers at 86.729 against 86.684 um), and ``make check-bad-inputs-envelope`` plants the same 45 nm on a copy of the base abstract and passes only when the check fails. ``make signoff-fpi_slice_eco SIGNOFF_FLAGS=--record`` on the rebuilt ECO slice (partitions of commit dd1d412, flow of commit c696843) ended SIGNOFF PASS with 29 checks passed, setup +32.5 ps, hold +9.7 ps, ``eco_cells`` 272 (264 added, 8 moved as ``frozen`` counts them), clock skew 41.5 ps and IR drop 0.314%, the figures of the slice of commit d77646e within 0.1 ps.

The slice testbench as the slice's own bench
--------------------------------------------

The ECO slice's configuration named the top's testbench of the ECO revision as its bench, through ``dut.u_slice0``, and the slice testbench as an ``[[extra_bench]]``. At a release only the design's own bench counts, so ``mutants`` failed there with 22 of 30 (*Release runs*). The slice testbench is now the bench of ``designs/fpi_slice_eco.json``, with eight runs, and the configuration lists no extra bench. The top's testbench of the ECO revision stays the bench of ``fpi_top_eco``. signoff does accept a bench of ``fpi_top`` as an extra bench of the slice. A coverage trial ran the top's ``test=workload`` and ``test=overlap`` that way beside the slice testbench. Such a bench would count for nothing at a release and would repeat on every mutant runs that the ECO top's sign-off already makes, so it was left out.

The slice testbench caught every mutant of the draw but 21 (``write_ready_seen`` stuck at 1), which needs a write offered while ``wr_ready`` is 0. The new run ``test=reset`` resets the slice in mid-traffic and offers writes and gathers while the readies are still low after the release, and the run ``test=workload`` gives the slice the traffic of the top's workload for ``power``. ``signoff run signoff/fpi_slice_eco.toml --only lock,design,bench,coverage,mutants -j 4``::

   PASS  design       14 of 14 items passed, 4 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  bench        11 of 11 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 40 s

The mutants check read ``30 of 30 caught (2 others proved equivalent)`` over all modules and ``20 of 20 caught`` in control logic, and coverage 100 of 100 lines and 34 of 34 branches. The whole run on the ECO slice of ``build/`` then failed only ``record``, because ``runs/signoff.csv`` held two figures that only the top's testbench prints::

   FAIL  record       14 of 15 items passed, 0 s
           fail measured: 2 recorded figures were not measured: bench_dense_cycles, bench_load_gather_cycles
   SIGNOFF FAIL fpi_slice_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

A run with ``--record`` wrote the ECO slice's rows again and ended ``SIGNOFF PASS fpi_slice_eco: 28 passed``. Both figures are still recorded for ``fpi_top_eco``, whose bench prints them.

==============================  ==============================  ==============================
Figure                          Top's testbench                 Slice testbench
==============================  ==============================  ==============================
Mutants, all modules            22 of 30 (73.3%)                30 of 30
Mutants, control logic          16 of 20 (80.0%)                20 of 20
Power on the workload           25.696 mW                       25.699 mW
``gatesim``                     pass, 12 runs                   pass, 8 runs
==============================  ==============================  ==============================

The macros' 22.3 mW make up most of the power, and the logic's share moved by less than 0.01 mW. The runs used the ECO slice's netlists and database of the build in ``build/`` (commit c696843), copied into a checkout that had no locked copies beside it, so ``lock`` was not applicable.

Not checked
-----------

The slice's chains now hold 448, 448, 448 and 447 flops, and chain 1 no longer inverts, so a scan test of the top must take them from the ECO slice's netlist. The top's testbench alone catches 73.3% of the ECO slice's mutants, because through the top neither condition of the rule is reached, and the slice testbench is therefore the ECO slice's own bench.
