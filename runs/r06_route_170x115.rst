First routed run at the frozen outline
======================================

The whole flow from synthesis to GDS on commits f358597 and b7e4375, eight
threads, with the outline at 170 x 115 um. Four changes went into it, each
from a line of runs r04 and r05:

.. list-table::
   :header-rows: 1

   * - Seen in
     - Line
     - Change
   * - r04
     - ``shift SS dsp ... max_ps 346.2``, ``obs ... 348.0`` against 350 ps
     - clk_scan at the middle of the north edge and clk_dsp at the middle of
       the west edge, nearest the muxes (flow/pin_place.tcl)
   * - r04
     - 62.8 ps slew at TT on ``scan_lockup_0/CLK`` against 60 ps
     - each lock-up latch placed beside the clk_obs flop that it follows, on
       that flop's leaf (flow/scan_stitch.tcl)
   * - r04
     - 326 ``clkload*`` inverters in mixed threshold voltages
     - ``-dont_use_dummy_load`` in CTS_ARGS
   * - r05
     - ``eolKeepOut`` 6,165 and ``Recheck`` 3,740 on M2 after the first pass
     - global-route adjustments of 0.50 on M2, 0.35 on M3 and 0.20 above, set
       after the tree (flow/pre_global_route.tcl)

The outline is sized from run r04's area after the tree and repair: 7,634 um2
of cells, 2,919 um2 of macros and the taps over a core of 167.8 x 112.9 um
give 56%, with the width still set by the south macro row.

Stages
------

.. code-block:: text

   [INFO IFP-0102] Core area:                        18941.520 um^2
   Design area 10248 um^2 54% utilization.                 (placed)
   [INFO RSZ-0032] Inserted 3800 hold buffers.              (tree)
   Padded the clk_obs tree with 6 buffers
   M2              283861        142669           50.26%             0 /  0 /  0
   M4              443779        112215           25.29%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 364688 um
   [INFO DRT-0199]   Number of violations = 14248.          (first pass)
   [INFO DRT-0199]   Number of violations = 55.             (third optimization pass)
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 33:25.66[h:]min:sec.

The new adjustments moved wiring from M2 to M4 (M4 from 14% to 25% of its
capacity at global route) and the detailed router converged in 33 minutes,
where run r05's was stopped after 75 minutes with 5,249 markers left.
Placement was 8.1 ps short of clk_dsp at SS with ideal clocks. After the tree
and repair the flow SDC met by 0.4 ps on placement parasitics, and global
routing left 12.0 ps of setup (``u_learner.phase_q[3]``) that repair could not
close on global-route parasitics. Extracted after detailed routing, the
design met setup.

At global route, the flow's stage metrics ran over five minutes in a
reg-to-reg ``report_checks`` and were stopped; the run was restarted at
global route with SKIP_REPORT_METRICS set (commit b7e4375).

Sign-off
--------

The full ``signoff run`` on this database passed timing, clocks, electrical,
placement, routing, DRC, LVS, coverage and mutants. Its slack:

.. list-table:: Worst slack, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +8.1
     - +29.8
     - +160.4
     - +18.5
     - +238.8
     - +11.0
   * - shift
     - +209.2
     - +15.4
     - +411.2
     - +12.3
     - +517.2
     - +9.8

Clock skew was 68.4 ps, clock-pin slew 32.8 ps and utilization 56.3%, with
no router marker and no judged DRC marker (20,957 markers of the 18 rules
that stock blocks break are not judged).

Eight checks could not run. The post-tree hook named each clock port's feed
buffer after the net that it drives (``clk_dsp_feed`` and the like), and a
Verilog module can't hold a cell and a net of one name:

.. code-block:: text

   final.v:225816: ERROR: Cannot add cell `\clk_dsp_feed' because a signal with
   the same name was already created at final.v:15414.7-15414.19!
   fail SS: 3 of 59013 loaded nets have no or partial parasitics (unrouted or
   open?): clk_obs_feed, clk_scan_feed, clk_dsp_feed

So gatesim, equiv, rtl, structure, crossings, power, ir and parasitics did
not judge this database. flow/post_cts.tcl now names the buffers
``*_feed_buffer``, and run r07 repeats the flow from the tree with that fix.
