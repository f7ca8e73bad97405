Bench, coverage and mutants of derivative K3
============================================

The derivative K3 got its design description (``design_k3.json``) and its
sign-off configuration (``signoff/ballarat_dpd_k3.toml``), and its bench ran
for the first time on the patched copy at K = 3 that ``make k3_source``
builds. These runs need the sources alone. Synthesis and layout of the
derivative were not in the project yet, so nothing here judges a netlist or a
layout. Every run used ``-j 6`` on a machine shared with other work.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Command
     - Wall time
     - Verdict
   * - ``signoff run signoff/ballarat_dpd_k3.toml -j 6 --only lock,design,bench,coverage``
     - 30 s
     - 4 checks passed
   * - ``signoff run signoff/ballarat_dpd_k3.toml -j 6 --only mutants``
     - 135 s
     - 1 check passed
   * - ``signoff run signoff/ballarat_dpd_eco1.toml -j 6 --only mutants``
     - 160 s
     - 1 check passed
   * - ``make k3_scripts_rtl``
     - 39 s
     - every script passed
   * - ``make ci_k3_bench CI_CORES=6``
     - 159 s
     - 4 steps passed

From the first two runs::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  coverage     5 of 5 items passed, 29 s
   figures: bench_latency_cycles=8 bench_samples_per_cycle=1
   PASS  mutants      2 of 2 items passed, 133 s

Every one of the twelve runs of ECO 1's bench passed at K = 3, with the
saturation test after the capture and the gaps runs. The latency was 8 cycles
in every run and the workload gave 1.0 sample per cycle, against the
specification's bound of 10 cycles and its 1 sample per cycle. Coverage
reached 642 of 642 lines and 219 of 219 branches, with the two points of the
accumulator saturation left out under the shared exclusion.

Mutants against ECO 1
---------------------

The mutant run of ECO 1's configuration (the same patch at K = 4) was run
again beside it, on the same day's sources, for the comparison. It gave the
figures of the release 1.5 record.

============================  ===========================  ===========================
Figure                        ECO 1, K = 4                 Derivative K3
============================  ===========================  ===========================
All modules                   29 of 30 (96.7%)             29 of 30 (96.7%)
Control logic                 17 of 20 (85%)               18 of 20 (90%)
Survivors                     5, 94, 95, 105               24, 93, 103
============================  ===========================  ===========================

The draw follows each expression's text, and K changes the generated logic,
which moves part of the draw. 43 of the 50 mutants are the same change in both draws, and each
of those has the same verdict in both. Two survivors are among them: the x
buffer's SRAM enable stuck high (K3 93, ECO 1 95) and bit 13 of the
accumulator's lower limit (K3 103, ECO 1 105). ECO 1's other two survivors,
a stuck overflow test in the saturation (5) and the accumulator held out of
the DSP reset (94), were not drawn at K = 3. The derivative's draw has the
accumulator's reset condition inverted instead, which the commands run
catches. The derivative's third survivor, 24, was not drawn at K = 4.

Survivors
---------

``24``: ``u_align.g_term[1].high[24] stuck at 1``
   The valid flag of the high element of term 1's alignment word. Every term
   buffer stores the same input valid flag at the same address in the same
   cycle, and the update unit takes only the AND of the K aligned flags with
   the error's valid flag (``&term_valid && error_valid``). Terms 0 and 2
   give the right flag, so the AND never changes. No port can show this
   mutant, and no test can kill it. The copies are redundant because each
   term buffer carries the flag in its own spare bits, as the specification
   lays out the words.

``93``: ``u_align.sample_enable stuck at 1``
   The x buffer's SRAM enable held high through a DSP reset. The write
   enable is still reset, so the SRAM only reads, and the fill rule holds the
   aligned x at zero until the read register has been rewritten. The block's
   runs leave the same survivor. No port can show it.

``103``: bit 13 of ``ACC_MINIMUM`` inverted where the saturation takes it
   No port drives an accumulator to its 40-bit limit (specification, section
   Correlators), so the top-level testbench cannot reach this change. The
   project's correlator test drives each limit from the module's inputs and
   catches it. On a copy of the derivative's correlator with this change,
   ``make correlator`` stopped with
   ``CORRELATOR FAIL 470753.059 ns: total I is 8000002000, expected
   8000000000 (accumulator 8000000000, product -1)`` and 6,162 failed checks.
   The input and its command are in ``tests/correlator/README.rst``. The
   sign-off's mutant check does not count that test, so the mutant stays a
   survivor there.

No survivor lies in the logic that ECO 1's patch adds, and none called for a
change of the patch's testbench.

Project's scripts on the sources
--------------------------------

``make k3_scripts_rtl`` ran each script on the derivative's sources, with
copies of the project's testbenches that instantiate ``ballarat_dpd_k3``
(``make k3_tests``):

- four-state: ``four-state: 12723 output checks, 0 unknown``,
  ``FOUR-STATE PASS``;
- ring pair, expecting ``ID`` version 2 with 3 terms: node B read
  ``ID ba110203``, ``RING PAIR PASS``;
- port reset, three runs: ``PORT RESET PASS`` in each;
- correlator: ``CORRELATOR PASS``;
- the bench at K = 3 in the simulator: ``3   12/12         8
  1.0000``, ``BENCH AT EVERY K PASS: 3``;
- the bench figures of the sign-off's bench run: ``PASS: latency_cycles 8
  in every run, bound 10``, ``PASS: samples_per_cycle 1.0000 in
  test=workload, at least 1.0``.

The ring pair test now checks the term count of ``ID`` where one is given. On
the derivative's sources with 4 terms expected it stopped with
``RING PAIR FAIL 71.300 ns: node A reads ID ba110203, not 4 terms``
(``tests/ring_pair/README.rst``).

CI
--

``make ci_k3_bench`` builds the patched copy, runs the lock, design
description, bench and coverage, then the mutants, then the bench figures,
and times each step::

   k3_source            2 s  exit 0
   k3_bench            31 s  exit 0
   k3_mutants         121 s  exit 0
   k3_figures           3 s  exit 0

CI runs it with 8 jobs, so it should take under 160 s there.

Not run or not checked
----------------------

- Synthesis, layout and every check on them: the gate-level bench, the
  four-state and ring pair runs on the netlist, scan shift and the reports
  (``make k3_scripts_netlist`` and ``make k3_scripts_layout`` are wired but
  need the derivative's netlist and final layout).
- The saturation faults and the accumulator reset assertion are not in this
  configuration yet, because neither was in the project.
- Mutant 24 rests on the reasoning above, not on a proof. The sign-off's
  analysis neither proved nor set aside 24 and 93.
