Release run r13
===============

Run r13 is release 1.1. ``make release REPORT_RUN=r13`` ran in one piece from
a clean clone of commit f97bf4b with an empty build folder, on eight threads,
and ended after 137 minutes with status 1, because the hold-buffer check could
not start (see Checks and hand-off). While its base sign-off ran, before the
ECO started, the clone was fast-forwarded to commit c7b4b35, which adds only
run r12's record and its row in runs/signoff.csv, so that the ECO's record
check had a row to compare with. No file that the flow, the ECO or the checks
read changed.

The base flow rebuilt release 1.0's database: its 6_final.odb has the MD5 sum
9ce058ffe91c659c3f22ebce7deab9cc, the same as runs r11 and r12. The ECO's
6_final.odb has the MD5 sum ea5b22193ec5ae18d6ac44ae20a263e1, the same as
run r12's second round, so the stage repeats exactly at eight threads.

.. list-table:: Steps and their times
   :header-rows: 1

   * - Step
     - Minutes
   * - Base flow, synthesis to GDS
     - 61
   * - Base sign-off, ``--release``
     - 10
   * - ECO edits, placement and global routing
     - 3
   * - ECO detailed routing, two starts
     - 38
   * - Final report and GDS of the ECO
     - 4
   * - ECO sign-off, ``--release``
     - 13
   * - Checks, setup report, views, view check, reports, picture
     - 10

ECO
---

.. code-block:: text

   eco: 7 setup endpoints under 30 ps at SS
   eco:   setup 11.9 ps at u_predistorter.tributary[0].gain_sum14[14]$_DFF_P_/D
   eco:   rewired load_slew10932/A from net6732 to _001887_
   eco:   rewired place6732/A from net10931 to _001887_
   eco:   resized u_predistorter.bank.gain\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx3_ASAP7_75t_L
   eco: 205 hold endpoints under 15 ps
   [INFO RSZ-0032] Inserted 68 hold buffers.
   eco:   mended u_capture.g_bank[3].u_loopback_ram.u_ram/raddr_in[2] (6.8 ps) with 2 hold buffers
   eco: cells added 218, resized 6, moved 0
   eco: nets rerouted 436
   [ERROR DRT-1231] Pin u_coef_store.ram_address\[5\]$_DFF_P_/SI does not have access point
   eco: detailed routing stopped at u_coef_store.ram_address\[5\]$_DFF_P_/SI without an access point, rerouting net net8490
   [INFO DRT-0199]   Number of violations = 64.

The resizer reports 68 insertions, each of which can place a chain of
buffers, and added 199 cells; the mending step added 19 more for 18
endpoints. The edit log of every change is
build/kalinite_dpd/reports/asap7/kalinite_dpd/eco/6_0_eco_edits.rpt.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kalinite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 240 s
   PASS  routing      5 of 5 items passed, 542 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kalinite_dpd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first line is the base configuration on the base database, the rest the
ECO's configuration on the ECO's database, both at the release bars. The
frozen figures are 218 cells added, 0 removed, 6 resized, 0 moved and 481
nets rerouted.

.. list-table:: Worst slack, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - mode, run
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func, r11
     - +11.9
     - +23.5
     - +164.9
     - +16.7
     - +238.2
     - +6.8
   * - func, r13
     - +31.5
     - +30.2
     - +168.1
     - +22.6
     - +241.5
     - +12.6
   * - shift, r11
     - +203.1
     - +7.1
     - +407.8
     - +6.3
     - +519.2
     - +5.2
   * - shift, r13
     - +207.7
     - +24.5
     - +409.4
     - +22.6
     - +520.0
     - +12.6

Checks and hand-off
-------------------

The checks and reports ran in the release target on the ECO's database.
Two of them failed there because of the project's own scripts, not the
design. ``make checks`` passed the two log folders of the hold-buffer check
unquoted, so the shell ran the second folder as a command (Error 126), and
the hold report, which waits for that check, did not run, nor did the
integration tables after it. Commit 8e80084 quotes the folders, and commit
e8cf00f lets the hold report match the check's database by its path among
the two databases that the ECO's sign-off report lists (its own and the
frozen start). With the clone fast-forwarded to e8cf00f, ``make checks``,
``make hold-report`` and ``make integration-tables`` then ran again on the
same databases and sign-off folders:

.. code-block:: text

   scan-shift    PASS    111s  PASS scan-shift: 16 chains of 334 to 335 flops (5350 in all), 770 bits each shifted through with the traced length and polarity
   four-state    PASS      8s  PASS four-state: stat_valid known in all 546 cycles after reset, idle and with 9 packets (12 words accepted)
   utilization   PASS      2s  PASS utilization: 55.0% of the core (cells, taps and macros), limit 60%
   clock-tree    PASS     85s  PASS clock-tree: skew at most 55.2 ps (limit 80), insertion at most 316.4 ps (limit 350) at SS, trees within 20 ps, parasitics extracted with rcx_patterns.rules
   slvt          PASS      2s  PASS slvt: 7108 of 55862 standard cells are SLVT, 12.7%, limit 35%
   hold-buffers  PASS      5s  PASS hold-buffers: 3833 hold buffers, 279.4 um2, 3.77% of the standard-cell area, limit 8%
   Wrote the generated part of runs/hold_report.rst for run r13
   Wrote the clock, scan, supply and slack tables of doc/integration.rst for run r13

``make views views-check`` passed in the release target. The standalone SDC
files timed the ECO's database within 3.6 ps of sign-off (mode, corner,
check, SDC, sign-off, difference in ps):

.. code-block:: text

     func   SS     setup   0.031643   0.031456      0.19  ok
     func   SS     hold    0.030159   0.030159      0.00  ok
     func   FF     setup   0.241270   0.241536     -0.27  ok
     func   FF     hold    0.012553   0.012553      0.00  ok
     shift  SS     setup   0.211250   0.207654      3.60  ok
     shift  SS     hold    0.021199   0.024454     -3.26  ok
     shift  FF     setup   0.520372   0.520045      0.33  ok
     shift  FF     hold    0.012553   0.012553      0.00  ok
   PASS mode SDC: every worst slack within 5 ps of sign-off's

``make setup-groups`` on the ECO's database puts the shaper's sample side at
+32.0 ps and its taps at +47.6 ps, and the worst gain register path,
bank.gain[3] into gain_sum14[13], at +45.7 ps. bank.gain[7], the start of
release 1.0's worst path, is not among the eight worst endpoints outside the
shaper's rows that it lists.

Not run
-------

Flat timing of several copies at a chip, and any timer other than OpenSTA on
the standalone SDC files. The selftests are not part of the release target.
``make views-check-sdc-selftest reports-selftest`` ran afterwards on the
same databases and caught every bad input (the SDC with a clk_dsp period
shortened by 20 ps failed 2 of 4 comparisons). ``make checks-selftest`` was
not run on this database.
