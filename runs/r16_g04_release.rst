Release 1.4, runs r16 and g04
=============================

Release 1.4 is the one-tap slice laid out again with release 1.1's pin places
(run r16) and the speed grade's first release (run g04), both at the mended
RTL of commit 839492b. The two runs started from clean clones with empty
build folders, side by side on eight threads each.

Run r16, one-tap slice
----------------------

CI at commit 67463a2 failed on the one-tap site check of the placed database:

.. code-block:: text

   FAIL  in the figure, not in the database: pin dac_code[0] M4 169.916 27.648 170.000 27.672
   FAIL  in the database, not in the figure: pin dac_code[0] M4 169.916 27.744 170.000 27.768
   FAIL site: 376 lines differ from flow/kalinite_dpd_release_1v1.site

The one-tap flow left the pins to the IO placer, whose result follows the
netlist, so the mended RTL moved 188 of the 232 pin shapes (dac_code,
obs_data, samp_data, stat_data, scan_out and seven single ports), and release
1.3's one-tap layout, run r15, does not fit release 1.1's site. Commit 3e1726c
places every signal pin from the site figure in the one-tap flow, as the
speed grade's flow already did, and ends the one-tap and grade release targets
with the site check on the final database.

``make release REPORT_RUN=r16`` ran from a clean clone of 3e1726c from 18:07
to 19:42 (95 minutes). Every step passed except sign-off's record check on
both databases, since the fixed pins moved the main figures off
runs/signoff.csv:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail setup_slack_ns: 0.035091, recorded as 0.011919 (within 0.0178)
           fail wire_length_um: 2.6422e+05, recorded as 2.5532e+05 (within 5.11e+03)
   SIGNOFF FAIL kalinite_dpd (not signed off): 27 passed; failed: record; ...
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 2.6438e+05, recorded as 2.5549e+05 (within 5.11e+03)
   SIGNOFF FAIL kalinite_dpd-eco (not signed off): 28 passed; failed: record; ...

``signoff run --record`` of the base and the ECO configuration (both SIGNOFF
PASS, record not applicable) renewed runs/signoff.csv, and ``signoff run
--release`` of each then passed:

.. code-block:: text

   SIGNOFF PASS kalinite_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kalinite_dpd-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ECO (flow/eco.tcl) found one setup endpoint under its 30 ps margin, which
it left at +15.0 ps on the repair's own timing, and 184 hold endpoints under
15 ps, and added 189 cells and rerouted 377 nets. Its detailed router did not
stop and ended with 0 markers.

.. list-table:: Run r16 against run r15 (sign-off, ECO database)
   :header-rows: 1

   * - Figure
     - r15 (IO placer's pins)
     - r16 (release 1.1's pins)
   * - Setup at SS, func / shift
     - +30.9 / +225.1 ps
     - +35.1 / +216.6 ps
   * - Hold at TT, func / shift
     - +21.1 / +19.7 ps
     - +21.5 / +16.7 ps
   * - Hold at FF, func / shift
     - +12.9 / +12.9 ps
     - +14.9 / +14.9 ps
   * - Wire length
     - 255,489 um
     - 264,383 um
   * - Cells, hold buffers
     - 55,520, 3,873 (3.82%)
     - 55,463, 3,739 (3.69%)
   * - Clock skew, insertion at SS
     - 61.3 ps, 313.2 ps
     - 57.4 ps, 309.9 ps
   * - Power, workload run at SS
     - 74.8 mW
     - 74.9 mW
   * - ECO router markers
     - 64, one DRT-1231 restart
     - 0

Databases: base 6_final.odb MD5 2e664aa1271a3d3c0e075facec159423, ECO
6_final.odb MD5 489fd9a353dcffce794fa03d083f8c1a.

Run g04, speed grade
--------------------

``make PRODUCT=kalinite_dpd_40g release REPORT_RUN=g04`` ran from a clean clone
of commit 67463a2, whose RTL and flow settings for the grade are those of
839492b, on eight threads, from 17:51 to 19:40 (109 minutes), and ended with
status 0. It repeats run g03, which had stopped at sign-off's timing group on
the routed database only because signoff/pending still held a row of run g02.
The hold report (``make hold-report``) and the site check on the repaired
database were run afterwards in the same clone at commit 36b0ce3, since the
release target of 67463a2 did not yet name them. Both passed.

.. code-block:: text

   SIGNOFF PARTIAL kalinite_dpd_40g-base (not signed off): 8 passed; not run: lock, design, ...
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kalinite_dpd_40g-eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS site: outline, 232 pin shapes and 9 macros equal flow/kalinite_dpd_release_1v1.site

The repair (flow/eco.tcl by mode) found no setup endpoint under its 30 ps
margin and 176 hold endpoints under 15 ps, and inserted 175 hold buffers. The
routed database already met every hold goal except FF (+9.6 ps in both modes,
at u_packet_filter.staging[13] SI).

.. list-table:: Run g04, routed and repaired
   :header-rows: 1

   * - Figure
     - Routed (repair's own timing)
     - Repaired (sign-off)
   * - Setup at SS, func / shift
     - +34.1 / +229.8 ps
     - +34.1 / +229.5 ps
   * - Hold at TT, func / shift
     - +14.5 / +14.5 ps
     - +20.7 / +18.9 ps
   * - Hold at FF, func / shift
     - +9.6 / +9.6 ps
     - +14.5 / +14.5 ps
   * - Hold buffers
     -
     - 4,077 (175 from the repair), 297.2 um2, 3.98%
   * - Worst slew, SS / FF
     -
     - 282.5 / 243.5 ps, limit 320 ps
   * - stat_ready, worst setup
     -
     - +62.5 ps at SS (``make setup-groups``), +159.6 ps at TT

The repair's detailed router stopped once with DRT-1231
(u_capture.lb_wdata_q[25] SI without an access point), rerouted that net and
ended with 381 markers of its own (26 shorts, 32 metal spacing, 200 recheck,
105 end-of-line keep-out, 16 end-of-line, 2 cut spacing), while sign-off's
routing check finds 0 opens, shorts and rule violations, its LVS 0 shorts and
its DRC 0 judged markers. ``make PRODUCT=kalinite_dpd_40g
trace-router-markers`` (scripts/trace_router_markers.py) looked up each of the
58 short and spacing markers in the repaired database: at none of them do
wire segments of both nets overlap, and most of the named nets have no segment
at the marker at all, so the markers are left over from the pass before the
restart. Vias were not examined. The same script reports a standing short for
a report that names one net twice at one of its segments. The other 323
markers were not traced.

Its record check passed against run g02's figures, within 2%.
``signoff run signoff/kalinite_dpd_40g.toml -D variant=eco --record`` on the
repaired database (SIGNOFF PASS) then wrote g04's figures into
runs/signoff.csv.

Databases: base 6_final.odb MD5 492fd0a21a766d42d28fb53a309295c7, repaired
6_final.odb MD5 f9cae8337a7718a5847ca70b42947cab.

Not run or open
---------------

The bench in both runs is that of their commits; the phase of test=learn that
catches the grade's survivor ``learner.sv:537`` came later (36b0ce3) and is
judged by CI's mutant runs, not by these. The router markers of run g04 other
than shorts and metal spacing were not traced. The speed grade's integration
tables are not generated.
