Power grids of the partitions
=============================

Both partitions missed the specification's 1% of static IR drop in their whole sign-off runs (slice VSS 1.096%, search VDD 1.246%, with every supply pin shape on M6 as an ideal source). The grids are ``flow/fpi_slice/pdn.tcl`` and ``flow/fpi_search/pdn.tcl``.

Causes
------

The slice's drop was in the M1 and M2 rails, not in the M5 columns or their vias. With the M5 columns at an offset of 1.5 um and a pitch of 5.4 um, a strip's rails ran up to 5 um to their only column pair, and a clock buffer near the west edge of a strip drew about 50 uA along them. Widening M5 to 0.312 um brought the slice only to 0.95% in ``analyze_power_grid``.

Each grid table of the search partition (``fakeram7_64x21``) draws about 4.9 mA of each supply, and all of it passed through two single-cut vias on the one M6 pair that crosses the table's middle.

Changes
-------

* Slice: the M5 columns move to an offset of 2.5 um, so that a pair stands just inside the west end of each strip and of the logic rows and no rail is more than 2.7 um from a column. No strap is added. Offsets from 2.3 to 2.8 um serve; above that the logic rows' last VDD column falls off their east end.
* Search: the macro grid is split. The grid tables get M5 columns 0.216 um wide at a 1.08 um pitch, four pairs with four-cut vias to M6; the coordinate banks keep 0.12 um at 2.16 um. The M6 pins are unchanged.

Candidates were judged with ``analyze_power_grid`` on each final database, with the grid rebuilt from the candidate and sign-off's power of each instance, and without Liberty loaded. On the old grids it gave sign-off's own figures (slice 0.99% and 1.10%, search 1.25% and 1.15%).

Results
-------

Each level was then built from the flow of commit 60405dc with the new grid, outside ``build/``, and judged by ``signoff run --only ir``:

=======================  =============  ============  ==============  ==============
Figure                   slice before   slice after   search before   search after
=======================  =============  ============  ==============  ==============
IR drop, VDD             0.650%         0.34%         1.245%          0.67%
IR drop, VSS             1.081%         0.40%         1.145%          0.37%
Global-route overflow    0              0             0               0
WNS at global route      -104.2 ps      -29.5 ps      +9.9 ps         +8.9 ps
=======================  =============  ============  ==============  ==============

The "before" columns are the builds of commit 60405dc in ``build/``: IR from their whole sign-off runs, WNS from their global-route stage. The slice's change in WNS is placement noise. In a build of the earlier commit 2e912e7 with and without the new grid, the busiest gcell of the slice's west strip rose from 99% to 103% and that of the east strip fell from 135% to 124%; the slice lost 1.4% of its M3 capacity to via stacks on the rows. The search partition's wire grew by 1.3%.

Open
----

The runs judged IR alone. Neither partition in ``build/`` nor the top has been rebuilt with these grids, and the clock-leaf change of *Clock leaves of the partitions* was not in those builds. The search partition's worst point is now in the rows above its last M6 pair (y 172.9 to 184.4 um), which hang on 11 um of M5; widening its core columns to 0.216 um read 0.47% in ``analyze_power_grid`` and was not built.
