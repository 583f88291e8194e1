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

Release 1.0
-----------

Release 1.0 was built by one ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3810cab with an empty ``build/``, at the 7 threads a stage that the Makefile pins. It rebuilt both partitions, the top, the ECO slice and the ECO top from synthesis to GDS, ran the whole ``signoff run`` of all five configurations, the project's own checks on both revisions and the views of both. The top's stages came out as those of the incremental build of commit 4c17508, line for line where compared: the place stage at -150.3 ps, the post-route repair's lines of both rounds, including its first round's stop on DRT-1231 (``u_registers.counter[24]/SE``), its 768 violations and the full route that left none, and every figure of the whole sign-off runs.

``signoff run --release`` then ran on each configuration of that build, each into its own folder under ``build/signoff-release``, the partitions while the top was built and the tops once their whole runs had ended. ``lock`` is not applicable in such a checkout, which has no locked copies beside it. The five limits files are those of the checkout from which the project's ``signoff lock`` passes.

====================  ============================================================================
Configuration         Verdict
====================  ============================================================================
``fpi_slice``         SIGNOFF PASS, 28 passed
``fpi_search``        SIGNOFF PASS, 28 passed
``fpi_slice_eco``     SIGNOFF PASS, 29 passed (mutants 30 of 30 and 20 of 20 by its own bench)
``fpi_top``           SIGNOFF FAIL, 26 passed, failed: slack, clocks, electrical
``fpi_top_eco``       SIGNOFF FAIL, 26 passed, failed: mutants, slack, clocks, electrical
====================  ============================================================================

Of the project's own steps of that run, ``check-layout`` of every level, ``scan-shift``, ``scan-shift-eco``, ``four-state``, ``four-state-eco``, ``views`` and ``views-eco`` passed, and ``check-flat-timing``, ``check-flat-timing-eco``, ``check-clock-tree`` and ``check-clock-tree-eco`` failed on the top's open items. Both tops' whole runs ended SIGNOFF OPEN with 25 passed, which ``make signoff`` counts as not passed. ``levels`` and ``record`` pass in both tops' release runs.

The tops fail only the items of ``signoff/pending``, which a release does not accept, and the ECO top its mutants check besides (*Top mutants of the ECO revision* in *Mutants that the testbench cannot catch*). The design is therefore not signed off. Release 1.0 goes on from this build as the best routed database, with the open items and their best figures in ``signoff/pending``.
