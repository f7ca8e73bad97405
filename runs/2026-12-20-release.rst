Release sign-off of commit 166858c
==================================

This run closes the block for release 1.0. ``make signoff`` ran in a fresh
checkout of commit 166858c inside the project's folder, so that the locked
limits stood beside it, with an empty build folder and without
``--record``, so that ``lock``, ``goals`` (latency, throughput and the die
area) and ``record`` were judged. It rebuilt synthesis and the whole layout,
ran the sign-off command and every script of the project, and took 45 minutes
15 seconds, 24 minutes of it in the sign-off command. The machine's used
memory peaked at 24.5 GB, against 1.1 GB before the run. Then
``signoff run signoff/ballarat_dpd.toml --release`` (its own ``--out``) and
``make handoff`` ran on the same build.

.. image:: 2026-12-20-release.png

The RTL has not changed since commit 0b6ccdd, whose full sign-off is in
``2026-12-20-review.rst``. The commits since then changed comments of the RTL
and of the scripts, moved the clock tree's buffer list into the layout
settings, and added tests, reports and documents. The rebuilt final DEF is
byte for byte the one of that sign-off, and so are the hand-off timing models,
abstract and netlist.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  coverage     5 of 5 items passed, 99 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  rtl          7 of 7 items passed, 1446 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared every figure with ``runs/signoff.csv`` and found all
within 2%. The only figure that moved is the power, 74.224 mW against
74.184 mW recorded, because the testbench's clock is now exactly 0.889 ns
(it was 0.890 ns by a rounding of its half period), so ``runs/signoff.csv``
is left as it is. ``goals`` read the die area as 24,193 um\ :sup:`2`, within
the locked 24,192 to 24,194.

The run with ``--release`` on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 335 s
   PASS  drc          3 of 3 items passed, 1367 s
   PASS  rtl          7 of 7 items passed, 1737 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out. It took 29
minutes, alongside ``make handoff``.

Figures
-------

==========================================  ================================================
Setup slack, worst                          +19.5 ps at SS (func), +120.7 TT, +163.6 FF
Hold slack, worst                           +5.6 ps at FF (``scan_in[0]``), +10.6 TT, +21.3 SS
Hold inside the block                       +13.3 ps at FF
Scan shift                                  +4.57 ns setup at SS, +5.6 ps hold at FF
East output setup                           +59.0 ps at SS
Port register skew, earliest to latest      17.6 ps (clk), 3.0 ps (ring_clk) at SS
Port register skew, from the mean           9.0 ps (clk), 1.6 ps (ring_clk) at SS, in the sign-off of commit 0b6ccdd
Clock slew at register pins                 39.3 ps at TT, against 60
Power on test=workload at TT                74.2 mW, 44.2 of it the SRAMs (16.2 Liberty, 28.0 the 4 mW added to each)
Static drop                                 0.50% (VDD), 0.49% (VSS), against 2.5%
Utilization, core                           55.61%, 193.48 by 121.50 um
Cells                                       50,225 at synthesis, 55,580 placed
Wire length                                 309,517 um, nothing on M1 or above M7
Coverage, mutants                           100% lines and branches; 29 of 30, 18 of 20
Exceptions                                  14, over 1,876 excepted endpoints of 30,196 timed
==========================================  ================================================

Own scripts
-----------

.. code-block:: text

   PASS: SLVT share 13.75% is within 35%
   PASS: clk skew at the port registers 17.6 ps at SS      (17.2 TT, 17.0 FF)
   PASS: ring_clk skew at the port registers 3.0 ps at SS  (2.8 TT, 2.8 FF)
   PASS: every loop meets setup SS and hold FF with no exception, 320 of 320 endpoints
   PASS: latency_cycles 8 in every run, bound 10
   PASS: samples_per_cycle 1.0000 in test=workload, at least 1.0
   PASS: utilization 55.61% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   PASS: aspect ratio 1.592 (core width over height), target 1.6 +- 0.03
   SCAN SHIFT PASS: 8 chains
   FOUR-STATE PASS                     (RTL and synthesized netlist)
   RING PAIR PASS                      (RTL and synthesized netlist)
   PORT RESET PASS                     (three reset runs, RTL)
   CORRELATOR PASS

The port clock report's skew is the spread from the earliest to the latest
arrival at the port registers of each clock. The specification's 30 ps
applies to the distance of each arrival from the mean arrival, which was
not recorded for this run. The full sign-off of commit 0b6ccdd read it as
9.0 ps (clk) and 1.6 ps (ring_clk) at SS, on the final DEF that this run
rebuilt byte for byte.

``make bench_k_all`` in the same checkout, which CI runs and ``make signoff``
does not, gave:

.. code-block:: text

   K   runs_passed   latency_cycles   samples_per_cycle
   2   12/12         8                1.0000
   3   12/12         8                1.0000
   4   12/12         8                1.0000

Hand-off
--------

``make handoff`` took 12 minutes 50 seconds and every read-back passed:

.. code-block:: text

   Handoff check: func mode at SS, worst setup slack 14.5 ps, worst hold slack 20.4 ps
   Handoff check: shift mode at SS, worst setup slack 4579.9 ps, worst hold slack 20.4 ps
   Handoff check: func mode at FF, worst setup slack 167.9 ps, worst hold slack 5.0 ps
   Handoff check: shift mode at FF, worst setup slack 4738.2 ps, worst hold slack 5.0 ps
   Handoff check: minimum period of clk at SS, 874.5 ps
   PASS: every loop meets setup SS and hold FF with no exception, 320 of 320 endpoints

The accumulator loop report is in ``ballarat_dpd_accumulator_loops.txt``
beside this record. The shift read-back first found 736 unconstrained
endpoints behind the six clock gates, because the timer passes no clock edge
through the kit's clock gate with its test enable held at 1. The read-back
now takes the gates' clock arcs without their ``when`` condition from a
run-time copy of the kit's register views, as the sign-off does, and the
integration notes tell the integrator.

What is left
------------

- Hold at FF is +5.6 ps on ``scan_in[0]`` in the functional mode, whose
  margin was left at 5 ps on purpose. Inside the block it is +13.3 ps.
- SRAM timing, power and drop rest on the SRAM's typical-only view and the
  specification's 4 mW estimate, and one RC model serves SS and FF.
- Three mutants survive the top-level testbench, as in the earlier runs.
- Not run in this checkout: ``make ci``. It ran in fresh clones of commit
  9263ab5, whose RTL, testbench and model are those of this commit, and of
  commit 96ee0d6, which records this run, with an empty home folder, and
  passed its 13 steps in 10.8 and 9.4 minutes.
