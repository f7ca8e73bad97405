First placement at K = 4
========================

``make place`` from commit 8a3d236: synthesis, floorplan from the netlist's
area, macro and pin placement by script, grid, tap cells, scan swap, global
placement, scan stitching by location, timing repair and detailed placement,
all at the SS corner for setup and FF for hold with the flow's constraints.

.. image:: 2026-12-19-place-k4.png

Figures
-------

=====================================  ==========================
Core                                   193.48 x 121.50 um (1.59:1)
Utilization after placement            54.87% (planned 54.0%)
Cells, registers                       50,584, 7,282
Scan chains                            8, of 910 and 911 registers
Vt mix (all cells)                     LVT 83.3%, SLVT 13.4%, RVT 3.3%
Vt mix (accumulator loops)             LVT 92.9%, SLVT 7.1%
=====================================  ==========================

Worst slack by class (ps), from ``3_place_setup_slow.rpt`` and
``3_place_hold_fast.rpt``. Clocks are ideal, so hold is not yet repaired.

=================  ============  ====================
Class              Setup at SS   Hold at FF
=================  ============  ====================
Port in            +66.7         -8.6 (2 endpoints)
Port out           +49.1         +41.1
Register to        +27.4         +7.1
register
Into SRAM          +595.0        -13.7 (332 endpoints)
Out of SRAM        +493.3        +197.4
Accumulator loops  +124.3        +16.2
=================  ============  ====================

The worst register-to-register path is a crossing bounded by its one-period
maximum delay (``u_ring.lags[0]`` to ``u_cdc.lags[0]``). The accumulator loop
report starts at ``g_corr[1].u_correlator.accumulator_q[0]`` and ends at bit
27 of the same accumulator, through the low-part adder and the selection of
the high part.

What is not yet checked
-----------------------

- The SRAM inputs miss hold by up to 13.7 ps before the clock tree. The plan
  clocks the SRAMs at least 45 ps ahead of their driving registers, which the
  clock tree stage has to build.
- Slack rests on estimated wires and ideal clocks.
