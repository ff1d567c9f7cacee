Placement at one memory tap, 170 x 145 um
=========================================

The first placement of the whole design at MEMORY_TAPS = 1, on the commit
named in the runs table, with ``make ci-place`` and then
``make timing-place``. The outline was first set at 165 x 115 um from the
plan's estimate; at two taps that placement reached 70.6% (12,972 um2 of
design area), so the outline was widened to 170 x 155 um and then, once
the count fell with one tap, to 170 x 145 um. The south macro row sets the
width: 100.3 um of macros, four channels of 13.9 um and the halos.

Figures
-------

From the flow's logs and the project's checks on ``3_place.odb``:

.. code-block:: text

   Scan swap: 5350 flops to SDFH, 12 synchronizer stages kept plain
   Design area 10222 um^2 43% utilization.
   core 167.8 x 142.8 um, cells 7303 um2, macros 2919 um2
   ok    utilization 42.6% (at most 56%)
   ok    chains of 334 to 335 flops, balanced within one
   ok    clk_obs flops lead, one lock-up latch before clk_dsp
   PASS: floorplan and scan targets met

Worst slack at SS in func mode, with 5% derates, the specification's setup
uncertainty, scan flops and clock gates, ideal clocks and placement
parasitics (``make timing-place``):

.. code-block:: text

   u_predistorter.tributary[0].shaper.sum_rows[63]$_DFF_P_/D   834.1  807.5   26.6 (MET)
   scan_lockup_0/D (DLLx1_ASAP7_75t_L)                         835.6  208.1  627.5 (MET)
   u_packet_filter.in_data[9]$_DFF_P_/D (hold)                  11.8   21.8   10.0 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r02
   * - clk_dsp setup WNS
     - -44 ps or better (5% of the period)
     - +26.6 ps
   * - clk_obs setup WNS
     - -89 ps or better
     - +627.5 ps (its worst endpoint is the lock-up latch)
   * - placed cells (no taps)
     - about 50,000
     - 53,548, with 3,052 taps
   * - SLVT share
     - at most 35%
     - 14.4%
   * - utilization (cells, taps and macros over the core)
     - 56% after tree and repair
     - 42.6% before the tree

Early sign-off (``signoff run --early`` on the placed database) passed
lock, placement (taps), constrained, exceptions and sdc: 22,883 timed
endpoints, 24 exceptions.

Diagnosis and next step
-----------------------

Timing is met before the tree with 26.6 ps to spare on the shaper's sum
stage. The outline is still too tall for 56%: 7,303 um2 of cells and
2,919 um2 of macros need a core of about 20,000 um2 once the tree and
repair add their 10 to 15%, which at the fixed width is about 170 x 125 um.
The placer also packed the cells to its 0.62 target density in the middle
of the core and left the north-east and the edges empty, as the picture
shows.

Not checked in this run: shift-mode timing at SS and FF, hold at FF,
routability (no global route yet), and the clock tree.
