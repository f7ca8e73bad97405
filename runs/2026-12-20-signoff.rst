Clean rebuild and full sign-off
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit
0c8c7f0, with an empty build folder: synthesis, the layout flow to the merged
GDS, the sign-off command, then the project's own scripts. It took 36 minutes
in all, 19 of them in the sign-off command, with at most about 15 GB in use.
The rebuilt layout gave the same figures as the layout of the first full
sign-off, to the last digit of every slack and of the wire length, so the flow
repeats exactly at its pinned thread count.

.. image:: 2026-12-20-signoff.png

What changed since the first full sign-off
------------------------------------------

The layout did not change. The sign-off configuration gained the entries that
the first run asked for:

- the handshake crossings: the request and answer toggles and the two reset
  views as two-flop synchronizers, the carried values and the answer as held
  words taken when the synchronized toggle changes;
- an ``[[allow]]`` entry for the scan lockup latch ``scan_lockup_*``;
- ``runs/signoff.csv``, written by ``--record``.

Verdict
-------

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 200 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 497 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  gatesim      22 of 22 items passed, 848 s
   PASS  drc          3 of 3 items passed, 915 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1079 s
   SIGNOFF PASS ballarat_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==========================================  =========================================
Setup slack, worst                          +15.0 ps at SS (func), +121.0 TT, +177.8 FF
Hold slack, worst                           +7.3 ps at FF, +13.3 TT, +21.3 SS
clk insertion (mean at the port registers)  288 ps SS, 223 ps TT, 185 ps FF
Port register skew, from the mean           4.8 ps (clk), 1.2 ps (ring_clk) at SS
Port register skew, earliest to latest      6.9 ps (clk), 2.1 ps (ring_clk) at SS
Clock slew at register pins                 41.7 ps at TT, against 60
Power on test=workload at TT                73.8 mW, 44.2 of it the SRAMs (Liberty, plus the 4 mW added to each)
Static drop                                 0.56% (VDD), 0.53% (VSS), against 2.5%
Utilization, core                           55.45%, 193.48 by 121.50 um
Cells after layout                          54,645 (fill, decap and taps aside)
Wire length                                 305,700 um, nothing on M1 or above M7
Coverage, mutants                           100% lines and branches; 29 of 30, 17 of 20
==========================================  =========================================

Own scripts
-----------

.. code-block:: text

   PASS: SLVT share 11.75% is within 35%
   PASS: clk skew at the port registers 6.9 ps at SS      (5.9 TT, 6.7 FF)
   PASS: ring_clk skew at the port registers 2.1 ps at SS (2.0 TT, 2.0 FF)
   PASS: Accumulator loops, setup SS and hold FF, 0 failed
   PASS: latency_cycles 8 in every run, bound 10
   PASS: samples_per_cycle 1.0000 in test=workload, at least 1.0
   PASS: utilization 55.45% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   PASS: aspect ratio 1.592 (core width over height), target 1.6 +- 0.03
   SCAN SHIFT PASS: 8 chains
   FOUR-STATE PASS                                          (RTL and synthesized netlist)

The script's skew is the spread from the earliest to the latest arrival over
the port registers, with the sign-off's extracted wires. The sign-off command
measures each arrival from the mean arrival of the port registers of its
clock, as the specification does, so its 4.8 ps is the figure to hold against
the 30 ps.

SRAM clock lead at FF, from ``make report_port_clocks``:

.. code-block:: text

   SRAM                                     clock   drivers  earliest      lead
   u_align.g_term[0].u_buffer.u_ram          92.2        60     182.7      90.6
   u_align.u_xbuffer.u_ram                  118.5        74     182.5      64.1
   u_capture.u_xmem.u_ram                   123.9        74     183.3      59.3

Accumulator loops, from ``make report_accumulators`` (ps):

.. code-block:: text

   correlator                 setup SS    hold FF  exceptions  loop logic cells by flavour
   g_corr[0].u_correlator        149.2       41.8           0  SLVT 50 (9.6%), LVT 469 (90.4%), RVT 0 (0.0%)
   g_corr[1].u_correlator        140.3       41.7           0  SLVT 47 (9.0%), LVT 476 (91.0%), RVT 0 (0.0%)
   g_corr[2].u_correlator        157.4       42.4           0  SLVT 44 (8.5%), LVT 476 (91.5%), RVT 0 (0.0%)
   g_corr[3].u_correlator        151.6       44.0           0  SLVT 48 (9.2%), LVT 471 (90.8%), RVT 0 (0.0%)

What is left
------------

- Hold at FF has 7.3 ps of margin. A flat timing of the chip, with this
  block's views, can read hold inside a block a few picoseconds worse, so the
  margin is thin for integration.
- SRAM timing, power and drop rest on the SRAM's typical-only view and the
  specification's 4 mW estimate.
- Two mutants that no port can see survive (the x buffer's SRAM enable stuck
  high, and the accumulators' reset lost while freeze holds them), beside the
  two in the accumulator saturation, which the specification shows no input
  reaches.
