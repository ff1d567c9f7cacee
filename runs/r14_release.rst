Release 1.1 rebuilt at release 1.2
==================================

Run r14 rebuilt the one-tap slice's release 1.1 from commit df84262, the
commit of release 1.2, in the same session as the derivative's release run
m04 and beside it. ``make release REPORT_RUN=r14`` ran in one piece from a
clean clone of that commit with an empty build folder, on eight threads, and
ended after 163 minutes with status 0. It started 47 minutes after run m04, so
that the two flows' detailed routers, at about 24 GB and 19 GB, overlapped for
only a few minutes.

.. list-table:: Databases against the releases
   :header-rows: 1

   * - Database
     - MD5 sum in run r14
     - Release
   * - 4_cts.odb
     - 63008bf03e75d53256f85818ef3d2cfd
     - equal to run r13's
   * - base 6_final.odb
     - 9ce058ffe91c659c3f22ebce7deab9cc
     - equal to release 1.0's
   * - ECO 6_final.odb
     - ea5b22193ec5ae18d6ac44ae20a263e1
     - equal to release 1.1's

The derivative's changes to the shared hooks (post_cts.tcl, eco.tcl,
eco_route.tcl, the checks and the report scripts) are keyed on variables that
only the derivative sets, and this run shows that the one-tap flow, its ECO and
their databases are as released. As in run r13, the ECO added 218 cells,
resized 6, moved none and rerouted 436 nets, and its detailed router stopped
once with DRT-1231 on ``u_coef_store.ram_address[5]/SI`` and ended with 64
markers of its own.

.. list-table:: Steps and their times
   :header-rows: 1

   * - Step
     - Minutes
   * - Base flow, synthesis to GDS
     - 72
   * - Base sign-off, ``--release``
     - 14
   * - ECO edits, placement and global routing
     - 5
   * - ECO detailed routing, two starts
     - 47
   * - Final report, GDS, ECO sign-off ``--release``, checks, setup report, views, reports and picture
     - 25

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kalinite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 226 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kalinite_dpd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first line is the base configuration on the rebuilt base database, the
rest the ECO's configuration on the rebuilt ECO database, both at the release
bars and both with the record compared.

Checks and hand-off
-------------------

.. code-block:: text

   PASS scan-shift: 16 chains of 334 to 335 flops (5350 in all), 770 bits each shifted through with the traced length and polarity
   PASS four-state: stat_valid known in all 546 cycles after reset, idle and with 9 packets (12 words accepted)
   PASS utilization: 55.0% of the core (cells, taps and macros), limit 60%
   PASS clock-tree: skew at most 55.2 ps (limit 80), insertion at most 316.4 ps (limit 350) at SS, trees within 20 ps, parasitics extracted with rcx_patterns.rules
   PASS slvt: 7108 of 55862 standard cells are SLVT, 12.7%, limit 35%
   PASS hold-buffers: 3833 hold buffers, 279.4 um2, 3.77% of the standard-cell area, limit 8%
   PASS views: every view present, pins agree across LEF, Liberty and netlists
   PASS mode SDC: every worst slack within 5 ps of sign-off's

The standalone SDC files timed the ECO's database with the same eight figures
as in run r13 (at most 3.6 ps from sign-off). The generated parts of
runs/hold_report.rst and doc/integration.rst that the run wrote differ from
run r13's only in the run's name and in the hold report's label for the
buffers it counts, which now names the derivative's hold_shift<N> buffers
too; the committed documents keep run r13's parts. The layout picture is the
same file as run r13's.

Not run
-------

The selftests are not part of the release target and were not run on this
run's databases, which are release 1.1's files.
