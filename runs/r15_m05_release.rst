Release 1.3, runs r15 and m05
=============================

Release 1.3 is the one-tap slice and the two-tap derivative laid out again at
commit 839492b, whose RTL mends four faults in the shared units: the SRAM
enables are held off in each domain's reset as well as in shift, a LEARN is
checked for a valid capture before an owner, a refused STORE_WRITE no longer
takes the store port from the write-back, and CAPTURE is judged on the state
that STATUS shows (design review rows F1 to F4). Both runs started from clean
clones of that commit with empty build folders, side by side on eight threads
each, and both ended with status 0.

* Run r15: ``make release REPORT_RUN=r15``, 106 minutes. The base flow and its
  sign-off, the timing ECO (flow/eco.tcl) on the new base database and the
  ECO's sign-off, then the checks, setup report, views, reports and picture.
* Run m05: ``make PRODUCT=kalinite_dpd_mt2 release REPORT_RUN=m05``, 129
  minutes. The flow to GDS, sign-off's timing group on the routed database,
  the repair by mode, its sign-off, then the same checks and reports.

.. list-table:: Steps and their end times (both runs started at 11:31)
   :header-rows: 1

   * - Step
     - r15
     - m05
   * - Synthesis
     - 11:33
     - 11:34
   * - Placement
     - 11:39
     - 11:41
   * - Clock trees
     - 11:43
     - 11:46
   * - Global routing
     - 11:47
     - 11:52
   * - Detailed routing
     - 12:14
     - 12:25
   * - ECO or repair placed
     - 12:29
     - 12:41
   * - ECO or repair routed and filled
     - 12:55
     - 13:16
   * - Sign-off, checks, views, reports, picture
     - 13:17
     - 13:40

Sign-off
--------

.. code-block:: text

   r15  SIGNOFF PASS kalinite_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   r15  PASS  frozen       7 of 7 items passed, 207 s
   r15  PASS  goals        13 of 13 items passed, 0 s
   r15  SIGNOFF PASS kalinite_dpd-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   m05  SIGNOFF PARTIAL kalinite_dpd_mt2-base (not signed off): 8 passed; not run: ...
   m05  SIGNOFF PASS kalinite_dpd_mt2-eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every sign-off ran with ``--release``. The lock check is not applicable in a
clone, because the clone has no locked folder beside it; CI runs it on every
landing.

.. list-table:: Figures against the releases they replace
   :header-rows: 1

   * - Figure
     - r13 (release 1.1)
     - r15 ECO database
     - m04 (release 1.2)
     - m05 repaired database
   * - setup at SS, func / shift (ps)
     - +31.5 / +207.7
     - +30.9 / +225.1
     - +30.0 / +195.6
     - +44.2 / +192.9
   * - hold at TT, func / shift (ps)
     - +22.6 / +22.6
     - +21.1 / +19.7
     - +19.3 / +19.3
     - +20.7 / +20.7
   * - hold at FF, func / shift (ps)
     - +12.6 / +12.6
     - +12.9 / +12.9
     - +13.1 / +13.1
     - +14.9 / +14.9
   * - clock skew by sign-off, insertion at SS by ``make checks`` (ps)
     - 55.2, 316.4
     - 61.3, 313.2
     - 37.4, 305.6
     - 35.2, 313.6
   * - placed cells
     - 55,862
     - 55,520
     - 74,394
     - 74,612
   * - SLVT share
     - 12.7%
     - 16.6%
     - 16.2%
     - 17.9%
   * - hold buffers, share of cell area
     - 3.77%
     - 3.82% (3,873)
     - 3.38%
     - 3.22% (4,346)
   * - utilization
     - 55.0%
     - 54.8%
     - 56.0%
     - 56.2%
   * - static IR drop, VSS
     - 2.55%
     - 2.55%
     - 2.55%
     - 2.56%
   * - power, workload run, SS (mW)
     - 74.3
     - 74.8
     - 82.4
     - 82.7
   * - ECO or repair's own router markers
     - 0
     - 64, one DRT-1231 stop
     - 0
     - 201, one DRT-1231 stop

The base database of r15 gave SIGNOFF PASS with hold at FF of +8.9 ps in func
and +5.0 ps in shift, and the ECO added 200 hold buffers, resized one cell
and rerouted 445 nets, which the frozen check accepted against that base.
The worst setup path outside the shaper is now stat_ready into the reply
queue, +34.7 ps at SS (``make setup-groups``).

Open after these runs
---------------------

* The repair's detailed router stopped once in each run with DRT-1231 (r15 on
  u_packet_filter.payload[28] D, m05 on u_predistorter.tributary[1].shaped7[5]
  SI) and ended with 64 and 201 markers of its own. Sign-off's routing, DRC
  and LVS checks pass on both databases, and the markers were not traced.
* The speed grade was not laid out in this session's two runs; its release
  run g03 started later from the same commit.
* runs/signoff.csv was not rewritten, since the release target runs sign-off
  without ``--record``.
