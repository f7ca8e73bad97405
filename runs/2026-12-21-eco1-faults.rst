ECO 1 faults, accumulator reset check and CI
============================================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

ECO 1's saturation test had been seen to stop ten faulty copies of the
patched RTL, made by hand and then dropped, so a later edit that weakened the
test would pass unnoticed. Mutant 94 of the ECO's mutant run, the
correlator's accumulator held out of the DSP reset, was argued to reach no
port, and nothing in the bench stated the accumulators' reset value. CI ran
only the ECO's bench. These runs keep the faults, check the accumulator
reset and bring the patched copy into CI. The sign-off runs used
``-j 7``, in a build folder that held only the patched copy, at commit
8c62e20 (faults and mutants) and commit 35991ee (CI).

Faults of the saturation status
-------------------------------

Each fault patch in ``tests/faults`` replaces one added line of
``eco/saturation.patch`` with another, so the hunk counts of the ECO patch
stay valid, and its entry rebuilds the patched copy with ``make
eco_source``. A level built from the same patch, such as the derivative at
K = 3, can list the same patches with the rule that rebuilds its own copy.
``signoff run signoff/ballarat_dpd_eco1.toml -j 7 --only faults --out
build/eco1/signoff/faults`` took 106 s:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 106 s
   SIGNOFF PARTIAL ballarat_dpd_eco1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, ...

Every fault was caught in the run ``test=capture,then=saturation`` (the
saturation test also runs after ``+test=gaps``). The first mismatch of each:

=========================================  ====================================================================
Fault                                      First line of the failing run
=========================================  ====================================================================
``coefficient_flag_from_value``            ``SATURATION after one update from c_0 = 8190 and c_1 = 8189 in I:
                                           got 00003, expected 00001``
``output_flag_from_value``                 ``SATURATION after a DSP reset dropped the clips counted before it:
                                           got 10000, expected 00000``
``clear_beats_fill``                       ``SATURATION read at ring edge 29214: got 00000, expected 00002``
                                           (the write of 3 taking effect at the fill)
``no_set_back``                            ``SATURATION 00000 after a ring reset met a readback: c_0's clamp
                                           was lost``
``output_flag_without_valid``              ``SATURATION after an invalid sample whose terms clip: got 10000,
                                           expected 00000``
``output_event_lost_at_readback``          ``SATURATION from the readback after the one at C, with the clip
                                           counted at C +0: got 00000, expected 10000``
``coefficient_event_lost_at_readback``     ``SATURATION read at ring edge 28332: got 00000, expected 00001``
=========================================  ====================================================================

No fault survived, so the saturation test in the patch was left as it was.

Accumulator reset check
-----------------------

``tests/accumulator_reset/dpd_accumulator_reset.sv`` is bound into
``dpd_correlator``. From each edge at which the correlator's reset is low up
to the edge of its first product, it checks between edges that both parts of
the accumulator are zero. The first try put it among the bench files of the
design descriptions, and the sign-off's design check refused it:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/dpd_accumulator_reset.sv:47 bind dpd_correlator

Its mutant runs also simulate a flattened netlist written by Yosys, in which
no ``dpd_correlator`` module and no accumulator name remain, so a bound check
is never bound there. A trial that listed the check as an extra bench of the
ECO's configuration passed the design check, and mutant 94 still survived.
The check therefore runs as the project's own script, ``make
accumulator_reset``, which runs every run of the design description's
testbench in the simulator on that description's RTL. It passed on both
grades and on the patched copy:

.. code-block:: text

   accumulator reset, test=resets,seed=1: pass, exit 0, 4 correlators; DSP resets 17, first products after a reset 64, correlator edges held at zero 58000, failures 0
   ACCUMULATOR RESET PASS: every run, 228 first products after a DSP reset     (each grade)
   ACCUMULATOR RESET PASS: every run, 236 first products after a DSP reset     (ECO 1)

The bad input is the patched copy with the reset taken out of the
accumulator's clear (``tests/accumulator_reset/reset_removed.sed``), the
change of mutant 94. Every run failed, the first at the power-up reset, where
the four-state simulation starts the accumulator unknown. The first
mid-traffic reset of ``+test=resets +seed=1`` gave:

.. code-block:: text

   accumulator reset check at 1131000 ps in ballarat_dpd_tb.dut.g_corr[0].u_correlator.u_accumulator_reset: accumulator ffffdf7a88 fffffe55da after a DSP reset and before its first product, expected zero
   ACCUMULATOR RESET FAIL: 12 runs failed, see build/eco1/checks/reset_removed/run

Verilator, built with the sign-off's bench options, ran ``+test=resets
+seed=1`` and ``+test=capture +then=saturation`` with the check on the
patched copy: both passed (``BENCH PASS``, 0 failures). On the bad input both
stopped, with random start values at the power-up reset and, from zero start
values, at the same mid-traffic reset:

.. code-block:: text

   Assertion failed in ballarat_dpd_tb.dut.g_corr[0].u_correlator.u_accumulator_reset: accumulator reset check at 1131000 ps in ballarat_dpd_tb.dut.g_corr[0].u_correlator.u_accumulator_reset: accumulator 00000e1b56 0000067791 after a DSP reset and before its first product, expected zero

The specification now gives the reset value (section Correlators).

Mutant runs
-----------

No bench file of the sign-off changed, so the sign-off's mutant figures are
unchanged. ``signoff run ... --only mutants`` on both configurations:

==========================  ==============  ======================  ==========================
Configuration               All             Control logic           Mutant 94
==========================  ==============  ======================  ==========================
``ballarat_dpd``            29 of 30        18 of 20, 1 set aside   set aside
``ballarat_dpd_eco1``       29 of 30        17 of 20                survived
==========================  ==============  ======================  ==========================

.. code-block:: text

   94,control,survived,,"../../var/cache/ballarat_dpd/faults/build/eco1/source/rtl/dpd_correlator.sv:148: '!rst_n' stuck at 0 in '!rst_n || clear', in the logic of g_corr[3].u_correlator.accumulator_i"

The block's run sets mutant 94 aside by the sign-off's own analysis, whose
proof (``proofs/spread94.log``) ended ``Property proved`` after 3.6 s under a
13 s CPU limit. On the patched copy the same proof was still running at
11.8 s when the limit stopped it, so the mutant stays a survivor there. The
1.25 GHz grade's run in CI also set it aside.

CI
--

``make ci CI_CORES=7`` ran in a fresh clone of commit 35991ee with an empty
home, beside other work on the machine, and passed in 1,253 s (20.9 minutes).
Before these changes CI took about 15 minutes: in its last run the grades'
steps took 446 and 429 s and the ECO's bench 30 s, at ``-j 8``. Step times
in seconds:

==================  =======  ========  =======================================================
Step                1.125    1.25      Note
==================  =======  ========  =======================================================
bench               26       25
mutants             168      151       144 and 134 in the run before
synthesis           10       11
placement           67       71
check_floorplan     12       13
equivalence         24       23
early               125      119
four_state          4        4
scan_shift          4        5
ring_pair           6        5
port_reset          7        7
accumulator         10       10        new
correlator          3        4
bench_k             33       33
==================  =======  ========  =======================================================

===================  =====  ==================================================================
ECO 1 step           s      Note
===================  =====  ==================================================================
eco_source           2
eco_bench            37     lock, design, bench and now coverage (bench 24 s before)
eco_mutants          164    new: 29 of 30 and 17 of 20, mutant 94 a survivor
eco_accumulator      13     new
eco_synthesis        14     new: 50,488 cells
eco_equivalence      28     new: equal, exit 0
===================  =====  ==================================================================

The new steps add about 250 s, of which the ECO's mutants take 164.
The equivalence check of the patched copy was seen to fail once, on the
synthesized netlist with one AND2 cell changed to OR2: a difference at 24
points, exit 1 after 79 s.

Not run or not checked
----------------------

- The faults ran with ``--only faults`` on a build folder that held only the
  patched copy, not inside a full ``make eco1_signoff``.
- Mutant 94 still survives the sign-off's mutant run of the ECO. The
  accumulator reset check covers it only as the project's own script, on the
  RTL, and not in the sign-off's bench or on netlists.
- ``make signoff`` and ``make eco1_scripts`` do not run the accumulator reset
  check, which runs in CI.
- The CI time was measured once, at ``-j 7`` instead of CI's 8, with the
  machine shared.
