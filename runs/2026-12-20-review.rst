Review fixes, hold margin and full sign-off
===========================================

The error unit and the ring node changed after the RTL freeze, for cases R11
and R14 of the design review (section Second review). These runs took the
changed RTL through synthesis, the layout flow and the sign-off, and widened
the hold margin of the ECO stage on the way. The last one is
``make signoff SIGNOFF_ARGS=--record`` in a fresh checkout of commit 0b6ccdd,
with an empty build folder. It took 48 minutes in all, and it built the
same DEF, byte for byte, as the working build of the same files.

.. image:: 2026-12-20-review.png

Netlist and outline
-------------------

Synthesis of the changed RTL gave 50,232 cells (50,225 as the outline script
counts them), against 50,584 before. Derived afresh, that would give a core
0.76 um narrower. The outline is fixed at RTL freeze, so ``flow/core_size.tcl``
now keeps the frozen core of 193.482 by 121.500 um and only recomputes the
figures. The netlist plans 53.79% of that core.

Hold margin in the ECO stage
----------------------------

The first layout of the new netlist had the same ECO stage as before, which
repairs hold to a 5 ps margin. Its sign-off timing (``--only timing``) gave
setup +19.5 ps at SS and hold +5.6 ps at FF. The worst hold inside the block
was +7.5 ps (``u_update.coefficients`` to ``third_stepped``). The sign-off
command's closing notes give hold inside a block as 4 to 6 ps worse in flat
timing of a top than alone, so that margin leaves the chip almost nothing.

The ECO stage then repaired hold to 12 ps (``DPD_ECO_HOLD_MARGIN``), after the
usual repair. It inserted 1,374 hold buffers instead of 174. The sign-off
timing of that layout failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 327 s
         fail setup/func/SS: -0.002754 ns (at least 0), scan_in[0] to u_ring.in_data[4]$_DFF_P_/SI;
         1 of 15028 endpoints miss, by 0.002754 ns in all

Three hold buffers on ``scan_in[0]`` had used up its setup window in the
functional mode. The input has 444 ps outside the block against ``clk``, and
its hold is read against ``ring_clk`` at FF. The scan inputs are driven by the
chip's own scan logic, so their flat timing at the chip differs anyway. The
stage now repairs at 5 ps first, then at 12 ps with a temporary hold false
path from ``scan_in*``, which it removes before the database and the
constraints are written. That run inserted 174 and then 1,222 hold buffers
and touched 3,118 nets. The router left no violations.

==================================  ===========  =========================
Sign-off timing                     ECO at 5 ps  ECO at 12 ps, scan inputs
                                                 at 5 ps
==================================  ===========  =========================
Setup, worst at SS                  +19.5 ps     +19.5 ps
Hold, worst at FF                   +5.6 ps      +5.6 ps (``scan_in[0]``)
Hold inside the block at FF         +7.5 ps      +13.3 ps
Cell area                           n/a          8,054 um\ :sup:`2`
==================================  ===========  =========================

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 497 s
   PASS  lvs          7 of 7 items passed, 607 s
   PASS  routing      6 of 6 items passed, 877 s
   PASS  equiv        6 of 6 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  gatesim      24 of 24 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  rtl          7 of 7 items passed, 1569 s
   SIGNOFF PASS ballarat_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout outside the project's own folder,
which has no locked copy beside it to compare.

Figures
-------

==========================================  ==============================================
Setup slack, worst                          +19.5 ps at SS (func), +120.7 TT, +163.6 FF
Hold slack, worst                           +5.6 ps at FF (``scan_in[0]``), +10.6 TT, +21.3 SS
Hold inside the block                       +13.3 ps at FF
clk insertion (mean at the port registers)  323 ps SS, 249 ps TT, 206 ps FF
Port register skew, from the mean           9.0 ps (clk), 1.6 ps (ring_clk) at SS
Port register skew, earliest to latest      17.6 ps (clk), 3.0 ps (ring_clk) at SS
Clock slew at register pins                 39.3 ps at TT, against 60
Power on test=workload at TT                74.2 mW, 44.2 of it the SRAMs (16.2 Liberty, 28.0 the 4 mW added to each)
Static drop                                 0.50% (VDD), 0.48% (VSS), against 2.5%
Utilization, core                           55.61%, 193.48 by 121.50 um
Cells                                       50,225 at synthesis, 55,580 placed
Wire length                                 309,517 um, nothing on M1 or above M7
Coverage, mutants                           100% lines and branches; 29 of 30, 18 of 20
==========================================  ==============================================

Own scripts
-----------

.. code-block:: text

   PASS: SLVT share 13.75% is within 35%
   PASS: clk skew at the port registers 17.6 ps at SS      (17.2 TT, 17.0 FF)
   PASS: ring_clk skew at the port registers 3.0 ps at SS  (2.8 TT, 2.8 FF)
   PASS: Accumulator loops, setup SS and hold FF, 0 failed
   PASS: latency_cycles 8 in every run, bound 10
   PASS: samples_per_cycle 1.0000 in test=workload, at least 1.0
   PASS: utilization 55.61% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   PASS: aspect ratio 1.592 (core width over height), target 1.6 +- 0.03
   SCAN SHIFT PASS: 8 chains
   FOUR-STATE PASS                                          (RTL and synthesized netlist)
   RING PAIR PASS                                           (RTL and synthesized netlist)

The sign-off's skew at the port registers of ``clk``, the largest distance
from their mean arrival, grew from 4.8 ps in the clean sign-off of commit
0c8c7f0 to 9.0 ps. The spread from the earliest to the latest arrival, which
the project's port clock report gives above, grew from 6.9 to 17.6 ps. Both
grew because the ``obs_in`` registers now sit on a branch about 13 ps earlier
than the ``x_in`` and ``y_out`` registers, and both stay within the
specification's 30 ps. The SRAM clock pins lead their driving registers by
51.8 to 83.6 ps at FF, against at least 45.

Accumulator loops, from ``make report_accumulators`` (ps):

.. code-block:: text

   correlator                 setup SS    hold FF  exceptions  loop logic cells by flavour
   g_corr[0].u_correlator        125.9       51.2           0  SLVT 16 (3.0%), LVT 510 (97.0%), RVT 0 (0.0%)
   g_corr[1].u_correlator        175.8       41.7           0  SLVT 22 (4.0%), LVT 533 (96.0%), RVT 0 (0.0%)
   g_corr[2].u_correlator        134.8       42.7           0  SLVT 42 (7.8%), LVT 497 (92.2%), RVT 0 (0.0%)
   g_corr[3].u_correlator        123.5       47.6           0  SLVT 46 (8.7%), LVT 480 (91.3%), RVT 0 (0.0%)

What is left
------------

- Hold at FF is +5.6 ps on ``scan_in[0]`` in the functional mode, whose
  margin was left at 5 ps on purpose. Inside the block it is +13.3 ps.
- The obs_in port registers are clocked about 13 ps ahead of the other port
  registers. The port budgets and skew pass, but with less room than before.
- SRAM timing, power and drop rest on the SRAM's typical-only view and the
  specification's 4 mW estimate.
- Mutants that no port can see still survive: the x buffer's SRAM enable
  stuck high, beside the two in the accumulator saturation, which the
  specification shows no input reaches.
