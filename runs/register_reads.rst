Read sample point of the registers
==================================

Cause
-----

A read is specified to return the core state from before the ``axil_clk`` edge on which its address is accepted. Up to commit 4d4872a the read data register ran on ``axil_clk``, which the divider makes from the output of a ``clk`` register through a buffer and the clock multiplexer. In an RTL simulation that edge comes only after every ``clk`` register has taken its new value in the same time step, so the register took the state after the edge, while a gate-level simulation of the synthesized netlist and the layout, whose tree gives both clocks' edges at the same time with hold met, take the state before it. With a dense point accepted on the edge of a read of ``DENSE_COUNT`` at 76, the RTL returned 0x4d and the netlist 0x4c. In one traffic run 99 of 944 reads differed, on ``BUSY_CYCLES``, ``DENSE_COUNT``, ``RESULT_COUNT``, ``TILE_COUNT`` and ``STATUS``. The testbench checked the RTL's value, and its counter checks accepted ranges, so it passed.

Fix
---

Commit 13a949f clocks the read data register by ``clk`` and loads it only when ``axil_phase`` and the read's address handshake are both 1, that is on the ``clk`` edge that is also the ``axil_clk`` edge. Every ``clk`` register reads its inputs from before its edge in any simulator, so the RTL, the netlist and the layout return the same value whatever the simulator's order of events. The register changes only on ``axil_clk`` edges, so its paths from ``axil_clk`` (the AXI4-Lite inputs and the port's own registers) and to ``s_axil_rdata`` take two core cycles: the function mode's SDC gives them ``set_multicycle_path 2 -setup`` (``-end`` into the register, ``-start`` out of it) and ``-hold 1``. A small OpenSTA case with a divided clock read the setup relation as 1,874 ps and the hold relation as 0 ps on both sides, where the default relation of 937 ps leaves 187 ps after the inputs' 750 ps of delay. No other register on ``axil_clk`` takes data from a ``clk`` register. The ``clk`` registers that take the port's strobes read them in the cycle that ends on the ``axil_clk`` edge, which is the value from before the edge in any simulator too.

Tests
-----

The testbench now checks every read against the state before its accepting edge, exactly wherever the interface fixes the edge of the event. A check at the end of the registers run (``read_edges``) places reads on the edge of a tile's first beat, of a dense point, of the last dense point, of a point's last result beat and of the tile's end, and one edge after a dense point and a point's last beat. On a copy of the RTL of commit 4d4872a it failed with 15 errors, the first::

   read of 08 accepted at cycle 42: expected 00000000 under mask ffffffff, read 00000001

and five of the bench's twelve runs failed too (``BUSY_CYCLES read 80, address accepted at cycle 120, expected 79``). A copy whose read leaves out the dense or result event still in flight fails the reads one edge after the event. An assertion fails the run when ``s_axil_rdata`` changes in any time step other than that of a ``clk`` edge that ends a cycle with ``axil_phase`` at 1; on a copy whose enable lacks ``axil_phase`` every run failed on it::

   BENCH FAIL 66129 ns cycle 71: s_axil_rdata changed to 46501001 on a clk edge that is not an axil_clk edge

That assertion is the proof that the multicycle paths rest on. It assumes a simulation without delays; a simulation with back-annotated delays would need a window after the edge. With the divider drawn through the kit's clock gate, so that ``axil_clk`` rises in the same time step as ``clk``, the old register passed every run of the new testbench, as the new one does.

On the new RTL, ``signoff run --only lock,design,bench`` passed (15 of 15 items), coverage reached 99.42% of lines and 98.97% of branches, and the mutants check caught 28 of 30, with the two survivors argued equivalent in *Mutants*. ``signoff run --early`` on the synthesized top passed ``exceptions``, ``constrained`` and ``sdc`` and lists the four multicycle lines as the project's to prove.

The ECO slice's port flop
-------------------------

The ECO top of commit 107e435 missed setup by 21.0 ps from ``u_slice1/wr_ready`` into ``u_load.wr_valid[0]``. The ECO slice's abstract read 502.4 ps from the clock to ``wr_ready`` at SS against the base slice's 450.1 ps. In the ECO slice's post-route repair, the size-up move had taken the ``wr_ready`` flop from ``SDFHx1`` in LVT to ``SDFHx2`` in RVT, to drive the arbitration logic that the ECO adds to its output, and the RVT flop's clock to output was 141.9 ps against 103.0 ps. Commit 799f0e9 bars the RVT scan flops in the ECO slice's repair (``flow/eco/fpi_slice/eco.tcl``). The flop then becomes ``SDFHx2`` in LVT, the abstract reads 457.3 ps, the repair still ends at +32.5 ps, and the ECO top's path from ``u_slice1/wr_ready`` meets setup with +63.9 ps.

The build of commit 799f0e9
---------------------------

The cache of the earlier builds was gone, so every level was built again from an empty ``build/`` at the pinned 7 threads. ``make -j2 abstract-fpi_search abstract-fpi_slice`` built the partitions, and ``make -j2 final-fpi_top eco-abstract-fpi_slice`` the top and the ECO slice. The ECO slice's stages from its post-route repair were made again by ``make eco-abstract-fpi_slice`` once commit 799f0e9 had changed that repair's hook; the rest of the build's inputs are those of commit 13a949f, which no later commit changes. The partitions' and the ECO slice's sign-off runs were started by ``make signoff-<level> SIGNOFF_FLAGS=--record``, and the tops' by ``signoff run --record`` with the Makefile's folders, after ``make eco-final-fpi_top``. The partitions came out as on the build of commit af5322f, whose partition sources are the same: the search partition at +29.3 ps of setup and the slice at +12.2 ps, both SIGNOFF PASS.

==========================================  ==========================  ==========================
Stage of the top                            Trial 18 (commit 0eeb401)   Build of commit 799f0e9
==========================================  ==========================  ==========================
Place stage, worst setup (estimate)         not rerun                   +22.6 ps
Tree stage, branch and leaf targets         513.7 and 521.4 ps          526.9 and 536.7 ps
Tree stage, hold buffers                    1,577                       1,576
Global route, worst setup (estimate)        -112.3 ps                   -42.9 ps
Global route, overflow and wire             0, 557,001 um               0, 549,233 um
Route                                       0 violations, 2,752 s       0 violations, 1,494 s
Repair round 1, route                       not reached                 2,271 violations left by
                                                                        the incremental route,
                                                                        then 0 from the start in a
                                                                        new session (1,696 s)
Repair round 1, routed, SS setup            not reached                 -65.9 ps (74)
Repair round 2, routed, SS setup            not reached                 -16.4 ps (60)
Repair round 2, routed, FF hold             not reached                 -1.2 ps (1)
Post-route repair stage in all              not reached                 7,255 s
==========================================  ==========================  ==========================

The first round's incremental route stayed at 2,271 violations through its last 13 iterations, 61% of them end-of-line keep-outs and shorts on M2, spread over the hub and the west channel (``eco_drc.rpt``), and the flow routed the block from the start in a new session, as it does after such a stop. After that route ``s_load_tdata[49]`` read -65.9 ps into its head entry, and on the final database its net passes six wire buffers. The second round's sizing brought the load stream's paths back under the ``m_result_tready`` paths. Why the incremental route stopped converging on this build was not found.

Sign-off of the build of commit 799f0e9 (``signoff run --record`` with ``-j 4`` on the partitions and the ECO slice, ``-j 8`` on the top and ``-j 5`` on the ECO top)::

   SIGNOFF PASS fpi_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fpi_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN fpi_top_eco (not signed off): 27 passed; open: mutants, slack, clocks; not applicable: antenna, rebuilt, faults, record

The top's open items::

   fail setup/func/SS: -0.033674 ns (at least 0), m_result_tready to u_result_port.u_buffer.head_data[65]$_DFFE_PP_/D; 59 of 16525 endpoints miss, by 1.051 ns in all
   fail hold/func/FF: -0.001189 ns (at least 0), s_load_tdata[127] to u_load_port.u_buffer.spare_data[127]$_DFF_P_/D; 1 of 16524 endpoints miss
   fail port_skew/func/SS/clk: 0.093719 ns (at most 0.04685), u_load_port.u_buffer.spare_data[87]$_DFF_P_/CLK at 0.6305, mean 0.5367; 7 of 523 port registers over
   fail slew/func/TT: 110.91 ps (at most 60), scan_lockup_1/CLK; 3 of 7870 pins over

The worst setup path starts from the input delay of 420 ps after a reference register whose clock arrives at 577.2 ps with the late derate, and ends at a head register clocked at 506.3 ps with the early one. Its data path takes 420.6 ps: the input buffer, an ``AND2x6`` (71.4 ps) and an ``AO21x2`` that form the head's load from the ready, two wire buffers, a ``BUFx12f`` driving 60 pins and the data select (``OA211x2`` at 102.7 ps and ``AOI21x1``). The lock-up latch ``scan_lockup_1`` is clocked from a split buffer about 120 um away (Manhattan), and the post-route repair's clock pin move takes only flops. The load stage's spare entry stands at 630.5 ps against a mean of 536.7 ps, the latest sink of the flat tree as well. IR drop read 1.448% at the top (2.125% summed under the search partition), the mutants check caught 28 of 30 (20 of 20 in control logic), and DRC ran on 156 of 780 windows with no marker judged. The ECO top reads the same slack and clock items, 25 of 30 mutants, and +63.9 ps on ``u_slice1/wr_ready`` into ``u_load.wr_valid[0]``.

The project's own checks on this build: ``scan-shift`` and ``scan-shift-eco`` (24 chains of 446 to 1,966 flops), ``four-state``, ``four-state-netlist`` and ``four-state-eco``, and ``check-layout`` of each level passed. ``check-clock-tree`` failed (flat at SS, ``clk`` 521.7 to 676.3 ps, skew 154.5 ps, 212 sinks over 595 ps; ``axil_clk`` 583.3 ps) and so did ``check-flat-timing`` (setup -16.9 ps at SS, hold -4.7 ps at SS and -7.9 ps at FF in ``func``), with the ECO revision reading the same. ``make views`` and ``make views-eco`` then wrote the views of both revisions.
