Clock tree on the r03 placement
===============================

The first clock-tree run, ``make cts`` on a copy of run r03's placed
database, with the outline of r03 and four threads. The hooks:
flow/pre_cts.tcl takes the 13 clock pins of the nine SRAMs off their nets
and estimates clock wires on M5; the tree is built from LVT BUFx12 and
BUFx16f; flow/post_cts.tcl joins each SRAM clock pin to its register tree
through a buffer of its own beside the nearest leaf (R8), drives both
clock muxes' clk_scan inputs from one buffer at the port, pads the clk_obs
tree to the clk_dsp tree's mean insertion, reads the flow SDC again with
``clock_tree_built`` set, and repairs setup and hold at SS and FF together.
``make clock-tree`` then reports each tree per mode and corner, and
``make clock-tree-selftest`` was seen to fail on a 10 ps skew limit.

Trees
-----

Latency from the clock port through the mux, placement parasitics and
clock wires estimated on M5 (``scripts/report_clock_tree.tcl``):

.. code-block:: text

   mode   corner tree  sinks   min_ps  mean_ps   max_ps  skew_ps
   func   SS  dsp    5101    293.8    310.4    330.7     36.9
   func   SS  obs     279    319.4    325.0    342.5     23.1
   func   FF  dsp    5101    172.5    182.2    196.0     23.5
   func   FF  obs     279    195.6    199.4    214.2     18.6
   shift  SS  dsp    5101    309.4    325.9    346.2     36.8
   shift  SS  obs     279    325.0    330.6    348.0     23.0
   shift  FF  dsp    5101    184.6    194.3    208.1     23.5
   shift  FF  obs     279    199.7    203.5    218.3     18.6
     ok    shift SS clk_obs tree mean +4.7 ps from the clk_dsp tree's, within 20 ps
     ok    shift FF clk_obs tree mean +9.2 ps from the clk_dsp tree's, within 20 ps
   PASS clock trees: skew within 80 ps, insertion at most 350 ps, trees within 20 ps

Repair
------

.. code-block:: text

   [INFO RSZ-0094] Found 19 endpoints with setup violations.
   [INFO RSZ-0046] Found 2995 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3847 hold buffers.

.. list-table:: Slack after repair, one corner per session, placement parasitics
   :header-rows: 1

   * - SDC
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - flow (both modes)
     - +1.9 ps
     - +29.7 ps
     - +29.0 ps
     - +12.6 ps
   * - func
     - +1.9 ps
     - +29.7 ps
     - +227.2 ps
     - +14.8 ps
   * - shift
     - +130.4 ps
     - +29.7 ps
     - +473.3 ps
     - +14.8 ps

The 3,847 hold buffers (BUFx2, 280.4 um2) are 3.7% of the 7,634 um2 of
cell area after the tree, against the 8% budget. Most of them sit on shift
hops into SI pins (R14) and on SRAM inputs (R8).

Diagnosis and next step
-----------------------

The trees meet every target, but with little room on insertion in shift
mode at SS (346 and 348 ps against 350 ps), because the clk_scan port lies
over 100 um from the two muxes that the tree builder moved to the middle
of the die. Routed parasitics can push that over. The next run should put
the clk_scan port and the clk_dsp port on the north and west edges nearest
the muxes, or pull the muxes toward the ports, before the tree.

Left open by this run: one clock pin over the 60 ps slew limit at the
typical corner (scan_lockup_0/CLK, 62.8 ps); 326 dummy-load inverters that
the tree builder added in mixed threshold voltages; global and detailed
routing, which have not been run; and all figures here rest on placement
parasitics.
