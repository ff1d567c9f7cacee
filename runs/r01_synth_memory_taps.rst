First synthesis and the choice of MEMORY_TAPS
=============================================

The first full synthesis was run at the planned MEMORY_TAPS = 2, with the
flow's synthesis settings (``make synth``: slow corner, ABC mapping for
delay, no adder map, LVT, RVT and SLVT cells). The same RTL was then
synthesized at 1 and 3 taps, each in a work folder of its own
(``WORK_HOME=build/mt_trial/wN``, RTL copied with the top's default
changed).

.. list-table:: Yosys statistics, ``synth_stat.txt``
   :header-rows: 1

   * - MEMORY_TAPS
     - cells
     - chip area with macros (um2)
     - standard-cell area (um2)
     - SLVT share
   * - 1
     - 55,955
     - 9,791
     - 6,872
     - 21.5%
   * - 2 (plan)
     - 74,643
     - 12,485
     - 9,566
     - not counted
   * - 3
     - 94,371
     - 14,472
     - 11,553
     - 20.5%

Yosys counts the 2,919 um2 of the nine macros in its chip area. The plan
expected about 50,000 placed cells and 7,500 um2 of cells at two taps. The
datapath came out larger in cells: group A alone (shaper, coefficient bank and
predistorter) is about 58,600 cells at two taps with ABC mapping, because
each memory tap adds three Booth multiply-adds per lane and tributary
(twelve per tap). Placement adds repair buffers on top of the synthesis
count, so 55,955 cells at one tap is already the count nearest 50,000
placed cells, and the other two settings are 50% and 90% over.

Decision
--------

MEMORY_TAPS is set to 1, the value that the specification accepts and that
comes nearest 50,000 placed cells. Throughput and latency do not change.
The memory polynomial then has no memory term, so the swap boundary's
history rule applies to the FIR delay line only (the first MEMORY_TAPS - 1
outputs, none at one tap). The bench and the model follow the top's default,
and the cases in tests/cases are regenerated from it.

Not checked in this run: timing (synthesis only), and whether a smaller
multiplier structure would bring two taps near the planned size.
