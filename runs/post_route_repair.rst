Post-route repair
=================

The stage ``eco`` (``flow/eco.tcl``) runs between the detailed route and the final stage. It extracts ``5_route.odb`` in a session of its own, reads the SPEF for each corner and then the SDC, and repairs setup by sizing alone (30 ps of margin), hold with the kit's delay cells freed for hold only and with ``test_mode`` and ``scan_en`` left free, and slew with ``repair_design -slew_margin 40``. Unchanged cells are locked around ``detailed_placement``. The wires of every net whose pins changed, or whose cells are new, moved or resized, are destroyed, and the block is routed again incrementally (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route`` and the antenna loop). A second round starts from the first one's extraction and ends at once if nothing fails. The stage fails on any router violation or unrouted net that is left.

Three traps were met on the slice:

* With ``extract_parasitics`` in the same session as the repair and the route, the detailed router found about 400,000 violations and then crashed. The earlier attempt's 173,857 violations had the same pattern. Extraction therefore has a session of its own.
* On a routed database the resizer builds buffer trees from routes that miss pins and stops (``RSZ-0074``), so the script makes ``design_is_routed`` answer 0 while it repairs.
* The placement estimate reads this block's long nets at half their extracted capacitance. With every repair move on, the repair reported +10 ps and the routed result read -77 ps, so setup is repaired by sizing alone. The SDC is read after the SPEF, because port delays count from a register that is picked as the SDC is read.

Result on the slice
-------------------

The stage was run on a copy of the slice's routed database of commit 0d04ba1, outside ``build/``, then the final stage, then ``signoff run --only timing,electrical,routing,antenna``:

=====================================  =====================  =====================
Figure                                 before                 after
=====================================  =====================  =====================
Setup, SS                              -179.5 ps, 40 ends     +14.8 ps
Hold, FF                               -35.4 ps, 71 ends      +9.8 ps
Hold, TT and SS                        -24.5 and -7.0 ps      +17.4 and +24.0 ps
Pins over the slew limit, SS/TT/FF     37 / 13 / 15           0 / 0 / 0
Router violations                      0                      0
Cells, cell area                       13,126, 1,840.9 um2    13,555, 1,882.4 um2
Wire length                            128,449 um             130,941 um
=====================================  =====================  =====================

Round 1 changed 516 cells and rerouted 1,064 nets in 545 s; round 2 changed 37 cells and 100 nets in 463 s. Each detailed route cost about 6.5 minutes at 4 threads, because the router's first passes cover the whole die whatever the change. A run with ``-droute_end_iter 1`` stopped the stage with ``FLW-0022`` (239 violations left) and left ``5_2_eco.odb`` untouched.

Violations that the incremental route keeps
-------------------------------------------

On the slice built with the moved leaves and the new grid (flow of commit 5fc176a), round 1 resized or added 189 cells and routed 439 nets again. The detailed route stopped on ``DRT-1231`` at ``u_products.products[192]$_DFF_P_/SE``, and after the retry it held 112 violations through 60 iterations: 39 cut-spacing violations on V5 over the memories, 35 shorts and 14 spacing violations on M2 and M3, and 24 end-of-line violations. Most lay on the nets of new buffers that ``repair_design`` had put on long nets across a memory pair (``load_slew4178``, ``wire4180`` and ``wire4190``). Taking every wire off and routing globally and in detail from the start in the same session left the same 112. The same placement, read into a new session and routed from the start, ended with 0 violations in 8 minutes.

The stage now stops the incremental route after 20 iterations. A round that leaves violations writes ``5_2_eco_unrouted.odb`` and ends, and ``make`` runs a session with ``ECO_FULL_ROUTE=1`` that routes that block from the start and finishes the round.

==========================================  =======================================
Round on the slice in ``build/``            Result
==========================================  =======================================
Round 1, before repair                      setup -68.6 ps at SS (11 ends), hold
                                            -4.0 ps at FF (9 ends)
Round 1, incremental route                  112 violations after 363 s
Round 1, full route in a new session        0 violations in 323 s, setup -29.9 ps
                                            at SS (2 ends)
Round 2, incremental route                  80 cells, 171 nets, 0 violations in
                                            142 s, no miss at SS, TT or FF
==========================================  =======================================

The figures are the stage's own, on its extraction. The search partition's round 1 changed 159 cells, routed with 0 violations, and ended with no miss.

Not run
-------

The freeing of locked cells within 5 um of a new cell that finds no site has not triggered on either partition.
