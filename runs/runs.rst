Runs
====

One row for each run that decided something. Slack is setup at the SS corner with 5% derate and 28 ps uncertainty, from the level's own SDC in mode ``func``, with ideal clocks. Hold, DRC and the clock tree are not reached yet. The figures come from commit 7139d4b of the design, with the flow as committed there.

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
=========================  ==========  =============  ========  ========  =======  ========  =======  ==========  =====================

Area is the standard-cell area after placement, without macros, taps and end caps. "n/a" marks a figure that the stage does not give.
