Run r12: timing ECO on release 1.0's database
=============================================

Run r12 built the timing ECO (``make eco``) on the routed database of release
run r11 (6_final.odb, MD5 9ce058ffe91c659c3f22ebce7deab9cc) with sign-off's
extraction of it at SS, TT and FF, on eight threads, and signed the result off
with signoff/kalinite_dpd_eco.toml. It took two rounds, and the second
decided the stage that release run r13 rebuilt.

First round
-----------

The first round (commit b3a96a9) repaired hold with the resizer alone, at a
margin of 15 ps at every corner, and setup on the paths under 25 ps at SS. It
added 199 BUFx2 hold buffers, sized the gain register and its three buffers,
and rerouted 400 nets. Sign-off passed every check except three goals and an
unused frozen exception (27 passed):

.. code-block:: text

   FAIL  goals        10 of 13 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.007153 (at least 0.01)
           fail hold_slack_shift_FF_ns: 0.007153 (at least 0.01)
           fail setup_slack_shift_SS_ns: 0.2021 (at least 0.2031)
   FAIL  frozen       7 of 8 items passed, 287 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

Setup at SS in func mode rose from +11.9 to +25.9 ps. The hold misses were
three SRAM inputs, the worst ``u_capture.lb_raddr_q[2]`` into the loopback
RAM's ``raddr_in[2]`` of bank 3, +6.8 ps in r11 and +7.2 ps here. The ECO
session had read them as repaired (+21.8 ps) with no new cell on their
paths. The resizer estimates each net that it changes from its placement,
and those estimates read slower than the extraction, so an endpoint behind
a changed net looked repaired. The shift-mode setup path from stat_ready
into ``u_packet_filter.stream_words[7]`` lost 1.0 ps, because a hold buffer
on stat_ready's fanout added 0.3 fF to ``input400/Y``. Sign-off counts no
change in the fill, so the exception for the filler cells matched nothing.

The detailed router stopped once with DRT-1231 (a pin without an access
point) on ``u_coef_store.ram_address[5]/SI``, a neighbour of a new cell,
and finished when that net was routed again. Its own report ended with 64
markers, mostly spacing of clock nets under a non-default rule to the
supply rails. Sign-off's router check, which holds those nets to the LEF's
spacing, found none, and DRC and LVS passed.

Fixes
-----

- After the resizer's hold repair, each endpoint that was under the margin
  and has no new cell on its worst path gets BUFx2 cells at its pin, one for
  every 8 ps that it lacked on sign-off's extraction.
- Setup repair covers the paths under 30 ps at SS, within the cells'
  footprints, and the hold repair keeps that margin, so the stat_ready paths
  are sized before any hold buffer can load them.
- New cells keep one free site on each side. Resized cells are not padded,
  so none moves.
- The detailed router runs again after DRT-1231 with the named pin's net
  routed afresh, up to four times.
- The frozen table lists no exception.

Second round
------------

The second round (commit f97bf4b) rebuilt the ECO on the same database and
extraction. Sign-off gave SIGNOFF PASS with 29 checks passed, the frozen
table and all 13 goals among them, and ``signoff run --record`` wrote its
figures to runs/signoff.csv as the ECO configuration's first row. Its
database has the MD5 ea5b22193ec5ae18d6ac44ae20a263e1.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 260 s
   PASS  routing      5 of 5 items passed, 593 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS kalinite_dpd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack in ps, sign-off on the extracted database
   :header-rows: 1

   * - Mode and corner
     - Run r11
     - Run r12, first round
     - Run r12, second round
     - ECO target
   * - func, setup at SS
     - +11.9
     - +25.9
     - +31.5
     - at least +20
   * - shift, setup at SS
     - +203.1
     - +202.1
     - +207.7
     - at least +203.1
   * - func, hold at TT
     - +16.7
     - +22.6
     - +22.6
     - at least +10
   * - func, hold at FF
     - +6.8
     - +7.2
     - +12.6
     - at least +10
   * - shift, hold at TT
     - +6.3
     - +22.6
     - +22.6
     - at least +10
   * - shift, hold at FF
     - +5.2
     - +7.2
     - +12.6
     - at least +10

The second round added 218 cells (199 from the resizer, 19 mending 18
endpoints, all BUFx2 named hold<N>), resized 6 and moved none. Sign-off counts
481 rerouted nets, 45 more than the 436 whose wires the ECO removed. The
difference was not traced net by net. The router may move wires of untouched
neighbours, and one net was routed afresh after DRT-1231. The worst setup path
at SS now runs from the stat_ready port into u_packet_filter.stream_words[0]
(+31.5 ps), and the shaper's sample side follows at +32.0 ps. The gain
register's path is not among the 15 paths that sign-off lists at SS, and the
ECO session read it at +90.2 ps. The worst hold at FF is 12.6 ps. Skew is 55.2
ps, IR drop 2.55%, power 74.3 mW and the cell area 7,417.5 um2 (7,401.5 in
r11).

The router again stopped once on ``u_coef_store.ram_address[5]/SI`` despite
the padding, and finished on its second start. Each start takes about
15 minutes on eight threads, so the stage took about 50 minutes. The
router's own report again ended with 64 markers, which sign-off's router
check does not count (see above).

Not checked here: make checks, the views and the reports, which release
run r13 ran on the same stage.
