Placement at 170 x 125 um
=========================

Run r02 left the core at 42.6% before the tree. This run keeps the width,
which the south macro row sets, and lowers the height to 125 um, so that
the tree and repair can bring the core to about 56%. It started from the
same synthesis as r02 and ran ``make place`` with the new outline given on
make's command line (``DIE_AREA="0 0 170 125"``), then
``make timing-place`` and ``make check-floorplan`` on its database. The
outline was then written into flow/config.mk unchanged.

.. code-block:: text

   Design area 10206 um^2 49% utilization.
   ok    utilization 49.5% (at most 56%)
   u_predistorter.tributary[0].shaper.sum_rows[9]$_DFF_P_/D   834.3  826.0    8.3 (MET)
   scan_lockup_0/D (DLLx1_ASAP7_75t_L)                        835.6  191.3  644.3 (MET)
   u_packet_filter.in_data[0]$_DFF_P_/D (hold)                 11.8   22.7   10.9 (MET)
   PASS: floorplan and scan targets met

.. list-table::
   :header-rows: 1

   * - figure
     - r02, 170 x 145 um
     - r03, 170 x 125 um
   * - utilization (cells, taps and macros)
     - 42.6%
     - 49.5%
   * - clk_dsp setup WNS at SS
     - +26.6 ps
     - +8.3 ps
   * - clk_obs setup WNS at SS
     - +627.5 ps
     - +644.3 ps
   * - hold at SS, func
     - +10.0 ps
     - +10.0 ps
   * - placed cells, taps
     - 53,548, 3,052
     - 53,508, 2,682
   * - SLVT share
     - 14.4%
     - 14.4%

The worst clk_dsp path is again the shaper's sum stage, now 18 ps tighter
because the cells sit closer. It stays above the -44 ps bar with 52 ps to
spare, and it still meets. The placer now fills the core evenly, with the
channels between the macro pairs left mostly free for their registers and
hold buffers.

Not checked in this run: shift-mode timing, FF hold, routability and the
clock tree.
