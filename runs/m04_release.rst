Release 1.2
===========

Run m04 is release 1.2, the two-tap derivative ``kalinite_dpd_mt2`` at
commit df84262. ``make PRODUCT=kalinite_dpd_mt2 release REPORT_RUN=m04`` ran
in one piece from a clean clone of that commit with an empty build folder, on
eight threads, and ended after 176 minutes with status 0. The one-tap
release 1.1 was rebuilt from the same commit beside it (run r14, *Release 1.1
rebuilt at release 1.2*).

The release rebuilt run m03's databases exactly: its routed 6_final.odb has
the MD5 sum b7bfea489e0dde072a79c1647d337dbf and its repaired 6_final.odb
a22f596b7b0ba38445f726c21128e228, both equal to run m03's, and the detailed
router's marker counts matched pass by pass.

.. list-table:: Steps and their times
   :header-rows: 1

   * - Step
     - Minutes
   * - Flow, synthesis to GDS (detailed routing 48)
     - 81
   * - Sign-off's timing group on the routed database
     - 8
   * - Repair: timing in both modes, edits, placement and global routing
     - 12
   * - Repair: detailed routing, fill and supply connection
     - 33
   * - Final report and GDS of the repaired database
     - 5
   * - Sign-off of the repaired database, ``--release``
     - 16
   * - Checks, setup report, views, view check, reports and picture
     - 21

The repair's detailed routing took 33 minutes, against 22 in run m03, while
the one-tap rebuild's detailed router ran beside it. It ran once, with no
DRT-1231 stop, and left no marker.

Sign-off
--------

.. code-block:: text

   SIGNOFF PARTIAL kalinite_dpd_mt2-base (not signed off): 8 passed; not run: lock, design, bench, ...
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kalinite_dpd_mt2-eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is sign-off's timing group on the routed database, which is
what judges that database; the rest is the full sign-off of the repaired
database at the release bars, which compared its figures with run m03's rows
in runs/signoff.csv.

.. list-table:: Worst slack of the repaired database, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +30.0
     - +23.1
     - +166.0
     - +19.3
     - +239.5
     - +13.1
   * - shift
     - +195.6
     - +23.1
     - +397.3
     - +19.3
     - +506.3
     - +13.1

The worst setup path runs from the stat_ready port into
``u_packet_filter.stream_words[4]`` (+30.0 ps), the next from the shaper's
sample side into its row sums (+39.2 ps). Sign-off's clock skew is 37.4 ps, its
clock slew 43.0 ps at TT, its latency 295.4 ps, and the IR drop 2.50% on VDD
and 2.55% on VSS.

Checks and hand-off
-------------------

.. code-block:: text

   PASS scan-shift: 16 chains of 416 to 417 flops (6662 in all), 934 bits each shifted through with the traced length and polarity
   PASS four-state: stat_valid known in all 546 cycles after reset, idle and with 9 packets (12 words accepted)
   PASS utilization: 56.0% of the core (cells, taps and macros), limit 60%
   PASS clock-tree: skew at most 43.3 ps (limit 80), insertion at most 305.6 ps (limit 350) at SS, trees within 20 ps, parasitics extracted with rcx_patterns.rules
   PASS slvt: 12075 of 74394 standard cells are SLVT, 16.2%, limit 35%
   PASS hold-buffers: 4548 hold buffers, 331.5 um2, 3.38% of the standard-cell area, limit 8%
   PASS views: every view present, pins agree across LEF, Liberty and netlists
   Wrote the generated part of runs/hold_report_mt2.rst for run m04
   Wrote the pin tables of doc/integration.rst for run m04
   Wrote the clock, scan, supply and slack tables of doc/integration.rst for run m04

The standalone SDC files timed the repaired database within 2.2 ps of
sign-off (mode, corner, check, SDC, sign-off, difference in ps):

.. code-block:: text

     func   SS     setup   0.030215   0.030035      0.18  ok
     func   SS     hold    0.023149   0.023149      0.00  ok
     func   FF     setup   0.239569   0.239480      0.09  ok
     func   FF     hold    0.013111   0.013111      0.00  ok
     shift  SS     setup   0.194895   0.195572     -0.68  ok
     shift  SS     hold    0.023149   0.023149      0.00  ok
     shift  FF     setup   0.504141   0.506337     -2.20  ok
     shift  FF     hold    0.013111   0.013111      0.00  ok
   PASS mode SDC: every worst slack within 5 ps of sign-off's

``make setup-groups`` puts the shaper's sample side at +39.2 ps and its taps
at +44.8 ps into the row sums. Its input_port group reads +680.5 ps, from the
scan ports, and does not hold sign-off's worst path from stat_ready, so the
script misses the port paths whose input delay counts from a reference
register, as it did in run r13.

The hold report (runs/hold_report_mt2.rst) counts 4,548 hold buffers, 331.5
um2 and 3.38% of the standard-cell area; 2,513 of them sit on shift hops
within one tree and 838 on register paths into the SRAM inputs, which rest on
the SRAMs' typical-only views and are marked as estimates there.

Not run
-------

The selftests are not part of the release target; ``make checks-selftest``
ran on run m03's repaired database, which is the same file, and caught every
bad input. Flat timing of the derivative at a chip, and any timer other than
OpenSTA on the standalone SDC files, were not run.
