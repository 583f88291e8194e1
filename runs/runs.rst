Runs
====

One row for each run that decided something. Slack is setup at the SS corner with 5% derate and 28 ps uncertainty, from the level's own SDC in mode ``func``; up to placement with ideal clocks, after the tree with propagated clocks, and in the sign-off rows from ``signoff run`` on the extracted layout. Hold is the worst of SS, TT and FF. The rows up to the scheduler model come from commit 7139d4b, the later ones from the flow of commit 0d04ba1 or the change that their record names. In the sign-off rows area is the cell area of the final layout, without macros, fill, taps and end caps.

=========================  ==========  =============  ========  ========  =======  ========  =======  ==========  =====================
Run                        Level       Stage reached  WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Area (um2)  Record
=========================  ==========  =============  ========  ========  =======  ========  =======  ==========  =====================
mapping, LVT and RVT       fpi_slice   synthesis      -97.7     -2,052    not run  n/a       n/a      n/a         synthesis_mapping.rst
mapping, LVT, Kogge-Stone  fpi_slice   synthesis      +163.1    0         not run  n/a       n/a      n/a         synthesis_mapping.rst
first top placement        fpi_top     placement      -392.6    n/a       not run  n/a       n/a      n/a         placement.rst
placement                  fpi_slice   placement      +41.5     0         not run  n/a       n/a      1,535.5     placement.rst
placement                  fpi_search  placement      +21.1     0         not run  n/a       n/a      5,127.9     placement.rst
placement                  fpi_top     placement      +4.7      0         not run  n/a       n/a      5,224.0     placement.rst
global route               fpi_top     global route   -61.1     -2,139    not run  0         not run  5,224.0     west_channel.rst
scheduler model            fpi_top     model          n/a       n/a       n/a      n/a       n/a      n/a         scheduler_model.rst
tree, chains by site       fpi_slice   CTS, failed    n/a       n/a       n/a      n/a       n/a      n/a         clock_tree.rst
chains by clock branch     fpi_slice   clock tree     +10.9     0         +10.0    n/a       n/a      1,795.5     clock_tree.rst
groute in repair rounds    fpi_slice   global route   -152.8    n/a       n/a      0         n/a      n/a         partitions_routed.rst
first routed slice         fpi_slice   sign-off       -5.7      -7.5      +4.7     0         0        1,798.7     partitions_routed.rst
slice, no branch delays    fpi_slice   sign-off       -179.5    n/a       -35.4    0         0        1,840.9     partitions_routed.rst
search                     fpi_search  sign-off       +10.4     0         +1.0     0         0        5,697.3     partitions_routed.rst
slice, branch delays       fpi_slice   global route   n/a       n/a       n/a      5,344     n/a      n/a         partitions_routed.rst
slice, leaves on slew      fpi_slice   sign-off       -125.0    -1,676    -23.4    0         0        1,860.5     partitions_clock_leaves.rst
slice, far leaves moved    fpi_slice   sign-off       -82.4     -457.9    -9.7     0         0        1,833.8     partitions_clock_leaves.rst
search, leaves on slew     fpi_search  sign-off       +12.3     0         +0.4     0         0        5,699.2     partitions_clock_leaves.rst
slice, post-route repair   fpi_slice   sign-off       +14.8     0         +9.8     0         0        1,882.4     post_route_repair.rst
top, own trunk             fpi_top     sign-off       -550.8    -377,600  -456.9   0         0        6,266.7     top_routed.rst
top, east mouth (trial)    fpi_top     global route   n/a       n/a       n/a      0         n/a      n/a         top_east_channel.rst
slice, flow of cae6177     fpi_slice   sign-off       +10.6     0         +10.0    0         0        1,819.0     post_route_repair.rst
search, flow of cae6177    fpi_search  sign-off       +27.7     0         +6.4     0         0        5,762.8     post_route_repair.rst
top, flow of cae6177       fpi_top     sign-off       -185.0    -22,830   -130.9   0         50       6,413.0     top_routed.rst
top, chains by domain      fpi_top     placement      -22.0     -912.6    not run  n/a       n/a      5,313.1     scan_domains.rst
slice, trees sized         fpi_slice   global route   -61.4     -144.7    n/a      0         n/a      1,773.2     partition_clock_trees.rst
search, trees sized        fpi_search  global route   +10.0     0         n/a      0         n/a      5,604.6     partition_clock_trees.rst
slice ECO, first route     fpi_slice   route          -172.8    n/a       -23.0    0         0        n/a         functional_eco.rst
slice ECO, third trial     fpi_slice   sign-off       +10.6     0         +9.0     0         0        1,828.6     functional_eco.rst
slice, clock VT on route   fpi_slice   global route   -16.5     -77.4     n/a      0         n/a      1,795.6     partition_clock_trees.rst
search, clock VT on route  fpi_search  global route   -5.1      -5.1      n/a      0         n/a      5,606.8     partition_clock_trees.rst
slice, flow of 48984b1     fpi_slice   sign-off       +25.4     0         +9.4     0         0        1,805.8     top_closure.rst
search, flow of 48984b1    fpi_search  sign-off       +20.1     0         +2.9     0         0        5,606.8     top_closure.rst
top, flow of 48984b1       fpi_top     sign-off       -510.7    -7,673    -156.6   0         0        6,644.0     top_closure.rst
slice, flow of dd1d412     fpi_slice   sign-off       +12.2     0         +9.9     0         0        1,806.7     top_closure.rst
search, flow of dd1d412    fpi_search  sign-off       +29.3     0         +3.0     0         0        5,617.2     top_closure.rst
slice ECO, on dd1d412      fpi_slice   sign-off       +32.5     0         +9.7     0         0        1,818.8     functional_eco.rst
top, region 90 um          fpi_top     global route   not run   n/a       n/a      3,808     n/a      n/a         top_closure.rst
top, region 64 um          fpi_top     clock tree     stopped   n/a       n/a      n/a       n/a      n/a         top_closure.rst
top, flow of dd1d412       fpi_top     sign-off       -229.5    -12,690   -101.5   0         0        6,488.6     top_closure.rst
slice ECO, own bench       fpi_slice   sign-off       +32.5     0         +9.7     0         0        1,818.8     functional_eco.rst
top, flow of 961f57f       fpi_top     sign-off       -271.1    -16,600   -12.9    0         0        6,914.5     top_closure.rst
top, exclusive region      fpi_top     global route   not run   n/a       n/a      86,517    n/a      n/a         top_closure.rst
top, release 1.0 build     fpi_top     sign-off       -271.1    -16,600   -12.9    0         0        6,914.5     release.rst
top, trial 1, all laid     fpi_top     global route   not run   n/a       n/a      88,998    n/a      n/a         top_closure.rst
top, trial 2, delay        fpi_top     global route   not run   n/a       n/a      63,055    n/a      n/a         top_closure.rst
top, trial 3, 40 um laid   fpi_top     gplace failed  n/a       n/a       n/a      n/a       n/a      n/a         top_closure.rst
top, trial 4, rows 50.8    fpi_top     global route   not run   n/a       n/a      38,363    n/a      n/a         top_closure.rst
top, trial 5, result laid  fpi_top     eco, round 1   -2.8      n/a       -57.2    0         0        n/a         top_closure.rst
top, M5 clock wire         fpi_top     sign-off       -8.8      -13.2     -5.9     0         0        6,440.2     top_closure.rst
top, trial 8, ready free   fpi_top     eco, round 1   -13.0     n/a       -26.6    0         n/a      n/a         top_closure.rst
top, trial 9, margins      fpi_top     global route   -649.9    -141,502  n/a      0         n/a      n/a         top_closure.rst
top, trial 10, hub edge    fpi_top     eco, round 1   -96.1     n/a       -92.9    0         1,541    n/a         top_closure.rst
top, trial 11, + ready     fpi_top     sign-off       -379.9    -8,261    -18.8    0         n/a      n/a         top_closure.rst
top, trial 12a, spill      fpi_top     global route   -1,039.0  -71,526   n/a      0         n/a      n/a         top_closure.rst
top, trial 12b, all moved  fpi_top     global route   -343.9    -10,438   n/a      0         n/a      n/a         top_closure.rst
top, trial 12c, + region   fpi_top     eco, round 1   -269.6    n/a       -87.4    0         0        n/a         top_closure.rst
top, trial 13, spread      fpi_top     eco, round 1   -19.1     n/a       -63.8    0         0        n/a         top_closure.rst
top, trial 14, wire leaf   fpi_top     eco, round 1   -38.9     n/a       -61.8    0         0        n/a         top_closure.rst
top, trial 15, late leaf   fpi_top     global route   -160.8    -20,310   n/a      0         n/a      n/a         top_closure.rst
top, flow of 107e435       fpi_top     sign-off       -5.6      -16.0     +0.0     0         0        6,448.6     top_closure.rst
top, trial 16, round 3     fpi_top     eco, round 3   -8.7      n/a       -54.4    0         0        n/a         top_closure.rst
top, trial 17, clock pin   fpi_top     sign-off       -9.4      -38.8     -8.9     0         not run  n/a         top_closure.rst
top, trial 18, SLVT trunk  fpi_top     global route   -112.3    -12,634   n/a      0         n/a      n/a         top_closure.rst
slice, build of 799f0e9    fpi_slice   sign-off       +12.2     0         +9.9     0         0        1,806.7     register_reads.rst
search, build of 799f0e9   fpi_search  sign-off       +29.3     0         +3.0     0         0        5,617.2     register_reads.rst
slice ECO, 799f0e9         fpi_slice   sign-off       +32.5     0         +9.7     0         0        1,818.8     register_reads.rst
top, build of 799f0e9      fpi_top     sign-off       -33.7     -1,051    -1.3     0         0        6,384.8     register_reads.rst
=========================  ==========  =============  ========  ========  =======  ========  =======  ==========  =====================

Area is the standard-cell area after placement, without macros, taps and end caps. "n/a" marks a figure that the stage does not give.
