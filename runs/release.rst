Release runs
============

``signoff run --release`` applies the release bars, under which nothing may be open and only the design's own bench counts for coverage and mutants. It was run by hand on each configuration of the build of commit dd1d412, with its own ``--out`` folder under ``build/signoff-release``.

====================  ================================================================================
Configuration         Verdict
====================  ================================================================================
``fpi_slice``         SIGNOFF PASS, 29 passed
``fpi_search``        SIGNOFF PASS, 29 passed
``fpi_slice_eco``     SIGNOFF FAIL, 29 passed, ``mutants`` failed: 22 of 30 caught (73.3%, at least 85)
``fpi_top``           SIGNOFF FAIL, 25 passed, failed: slack, clocks, electrical, levels, record
``fpi_top_eco``       SIGNOFF FAIL, 25 passed, failed: routing, slack, clocks, electrical, levels, record
====================  ================================================================================

The ECO slice's mutants are caught by its own slice testbench (``eco/fpi_slice_tb.sv``), which is an extra bench and does not count at a release. Through the top's ports neither condition of the ECO rule can be reached, so the top's testbench cannot catch them (*Mutants that the testbench cannot catch*). The tops fail the open items of ``signoff/pending``, which a release does not accept, and two more. ``levels`` found no run of the partitions' own that had judged their GDS (``fpi_search: no run of its own has judged this GDS``), since the partitions' release runs wrote to ``build/signoff-release`` and not to ``build/signoff``, and without them ``record`` read the top's power as 15.621 mW against the recorded 187.04 mW. Release runs of the partitions in the folders that the top's ``levels`` reads were not tried. Release 1.0 is not made.

Release runs in the sign-off folders
------------------------------------

The release runs were made again on the build of commit dd1d412 with the ECO slice and ECO top of commit c696843 (commit 477db38), this time each into its own folder under ``build/signoff``, where a top's ``levels`` reads its partitions' runs. The partitions ran first, then both tops.

====================  ================================================================================
Configuration         Verdict
====================  ================================================================================
``fpi_slice``         SIGNOFF PASS, 29 passed
``fpi_search``        SIGNOFF PASS, 29 passed
``fpi_slice_eco``     SIGNOFF FAIL, 29 passed, ``mutants`` failed (the top's bench alone, as above)
``fpi_top``           SIGNOFF FAIL, 27 passed, failed: slack, clocks, electrical
``fpi_top_eco``       SIGNOFF FAIL, 27 passed, failed: slack, clocks, electrical, levels
====================  ================================================================================

``levels`` and ``record`` now pass on the base top, which fails only its open items. The ECO top passes ``routing`` and ``record``, and its ``levels`` fails because the ECO slice's own release run fails (``build/signoff/fpi_slice_eco/report.json says FAIL``). Release 1.0 is not made.


ECO slice with its own bench
----------------------------

The slice testbench of the ECO revision then became the ECO slice's own bench (*Functional ECO of the slice*, section The slice testbench as the slice's own bench). ``signoff run signoff/fpi_slice_eco.toml --release -j 4`` ran on the same ECO slice of commit c696843, copied into a checkout of its own, after a run with ``--record`` had renewed its rows in ``runs/signoff.csv``::

   PASS  mutants      2 of 2 items passed, 354 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fpi_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The mutants check caught 30 of 30 over all modules and 20 of 20 in control logic, and coverage reached 100% of lines and branches, both by the design's own bench. ``lock`` was not applicable, because that checkout had no locked copies beside it, and its three limits files were compared with the locked copies by hand and are the same. The ECO top's release run, whose ``levels`` reads this run, was not repeated.
