Global and detailed routing of the r04 tree
===========================================

``make route`` on run r04's database, six threads, with signals on M2 to
M7 and clock nets from M5 up. Global routing started from the repaired
tree with setup met on placement parasitics.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              474161        178854           37.72%             0 /  0 /  0
   M3              629958        160530           25.48%             0 /  0 /  0
   M4              484436         69877           14.42%             0 /  0 /  0
   M5              496976         14097            2.84%             0 /  0 /  0
   M6              345318         32044            9.28%             0 /  0 /  0
   M7              348111          1457            0.42%             0 /  0 /  0
   Total          2778960        456859           16.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 358551 um

Global-route parasitics showed the shaper's sum stage 60 ps short where
placement had shown it met:

.. code-block:: text

   [INFO RSZ-0094] Found 122 endpoints with setup violations.
          0* | ... |  -60.152 |     -112.5 |    -3014.4 |    122 | u_predistorter.tributary\[1\].shaper.sum_rows\[37\]
       final | ... |    0.021 |        0.0 |        0.0 |      0 | u_predistorter.tributary\[0\].shaper.sum_rows\[86\]
   [INFO RSZ-0051] Resized 159 instances: 38 up, 0 up match, 0 down, 121 VT
   [INFO RSZ-0046] Found 117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 115 hold buffers.

Repair closed it by resizing 159 cells, 121 of them to a faster threshold
voltage, and added 115 hold buffers, most on shift hops. Setup ends at
+0.02 ps and hold at +15.0 ps in the flow's two-corner view, with no
overflow on any layer. The routing is light: M2 is the busiest layer at
38%, so the core has room for the tree and repair growth.

Detailed routing
----------------

The router's first pass ended with 16,899 markers, most of them on M2,
where pins are reached:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16899.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0      0   1083      0     84      0     49      0      0      0      1      0
   Metal Spacing      276      0    366      0    614      0     26      0      7      0      1      0
   Recheck             15      0   3740      0   1970      0    251      0     16      0      0      0
   Short                0      1   1310     35    187      6     27      3     17      0     25      0
   eolKeepOut           0      0   6165      0    315      0    176      0      6      0      3      0
   Total wire length = 269310 um.

The second pass was bringing the count down (12,491 at 30%, 9,436 at 60%,
5,249 at 80% of the die), so the run was converging. It was stopped at 90%
of its second pass, 75 minutes into detailed routing, before it wrote a
database, so this run has no DRC count, no extracted timing and no GDS.
The next run starts detailed routing from this run's global route
(5_1_grt.odb) with the same settings and is left to finish.

Not checked in this run: extracted timing, antennas, the power grid's
drop, DRC and LVS of a GDS, all of which wait for the finished route.
