==========================
Kalinite-DPD integration
==========================

Kalinite-DPD is delivered as a hard macro that the chip places 32 times,
16 per polarization. This note tells you what the chip must provide around
each copy. The port formats, commands and registers are in the interface
description, and the arithmetic and timing of the slice are in the
specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Notes
   * - clk_dsp
     - 1.125 GHz
     - transmit PLL
     - The main clock. Samples, codes and the status port are timed on it.
   * - clk_obs
     - 562.5 MHz
     - receive-side clocking
     - Asynchronous to clk_dsp. Only the loopback input and the capture
       write side use it.
   * - clk_scan
     - 100 MHz
     - test controller
     - Shift mode only. Both clock muxes pass it when scan_mode is 1.

The slice builds its own trees from each clock port through its clock mux.
The chip only has to deliver each clock at the port with the slew that the
sign-off driver gives (a BUFx4 at the port), and to keep clk_scan's two
feeds matched, because it reaches the clk_dsp and clk_obs trees through
separate muxes.

Port timing
===========

The port budgets are counted from the mean clock arrival at the slice's
port registers, so the chip's own clock tree delay to the slice adds to
them.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Clock
     - Budget left to the chip
   * - West
     - samp_data, samp_type
     - clk_dsp
     - 360 ps input delay
   * - East
     - dac_code
     - clk_dsp
     - 440 ps output delay
   * - South
     - obs_data
     - clk_obs
     - 900 ps input delay
   * - North
     - stat_data, stat_valid, stat_ready
     - clk_dsp
     - 400 ps in and out
   * - North
     - scan_in, scan_out
     - clk_scan
     - 400 ps in shift mode

Every input except stat_ready goes straight into a register, and every
output comes straight from one. The minimum input and output delay is 0 ps,
so hold at the ports holds for a launch at the mean clock arrival.

Resets
======

rst_dsp_n and rst_obs_n are asserted asynchronously and released
synchronously inside the slice, two clock edges after the port rises. The
chip may reset either domain alone. After either reset the slice
synchronizes its two sample counters again and marks the loopback
calibration invalid (STATUS bit 7), so the host must measure the loop delay
again and write DELAY before it trusts a capture.

Calibration
===========

Run one CAPTURE, read both captures with READOUT, and find the lag at
which the loopback matches the output capture by correlation. Write that
lag to DELAY. It stays valid until the next reset of either domain,
because both captures start from a start count and not from the arrival of
the command.

Power
=====

The slice's supply pins are M9 straps, VDD and VSS, 1.6 um wide at a
16 um pitch. The static drop limit of 3% of each rail (18.9 mV at the slow
corner) is for the slice fed at its own pins. The drop of the chip's grid
down to those pins comes on top of it, so the chip's grid budget must be
set with the slice's share in mind.

Test
====

Scan is full scan in 16 chains of 334 to 335 flops, stitched in placement
order. The clk_obs flops head chain 0, and a lock-up latch follows the last
of them. scan_en is the shift enable and the test enable of every clock
gate. The SRAM write enables are held off while scan_en is high, so a shift
does not disturb the captures or the coefficient store. The first two
stages of every synchronizer are not on a chain.

Hand-off views
==============

``make views`` writes the views of the routed slice into build/views, and
``make views-check`` reads them back and compares their pins. Each Liberty
model is written at one corner in a session of its own, from the
functional-mode constraints without their driving cell, so the chip's own
driver is not counted twice.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - kalinite_dpd.gds
     - The SRAMs are fakeram abstracts with no layout.
   * - Abstract
     - kalinite_dpd.lef
     - Every layer from M1 to M9 is blocked over the whole slice. Route
       around it, and join VDD and VSS at the M9 pins.
   * - Netlist
     - kalinite_dpd.v, kalinite_dpd_pg.v
     - Without and with supply pins.
   * - Parasitics
     - kalinite_dpd_ss.spef, _tt, _ff
     - Equal, because the kit has one set of RC rules.
   * - Timing
     - kalinite_dpd_ss.lib, _tt, _ff
     - The SRAM paths inside rest on their typical views at every corner,
       so they are estimates.
   * - Constraints
     - sdc/
     - The func, shift and scan-port SDC, and the flow's final SDC.
