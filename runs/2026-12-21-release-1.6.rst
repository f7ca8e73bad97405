Release 1.6
===========

Release 1.6 is commit c47eacc. Every level was built and signed off from
one clean checkout of that commit, with the locked files beside it and its
``build`` folder linked to an empty folder, on a machine of 15 cores and
47 GB: the 1.125 GHz grade, the 1.25 GHz grade, ECO 1 on the 1.125 GHz
grade, and the derivative K3. The layout ran at 8 threads and each sign-off
at ``-j 7``, with two sign-offs side by side at most and the hand-offs
beside them. Nothing else ran on the machine but short simulations of at
most 4 threads during the derivative's runs.

Runs
----

=======================================================================  ==========================  ===========
Command                                                                  Result                      Wall time
=======================================================================  ==========================  ===========
``make signoff SIGNOFF_ARGS="--record -j 7"``                            exit 0                      12,865 s
``make GRADE=1250 signoff SIGNOFF_ARGS="--record -j 7"``, beside it      exit 0                      3,077 s
``signoff run signoff/ballarat_dpd_1250.toml --release -j 7``            SIGNOFF PASS, 29 passed     1,753 s
``signoff run signoff/ballarat_dpd.toml --release -j 7``                 SIGNOFF PASS, 29 passed     2,349 s
``signoff run signoff/ballarat_dpd_eco1.toml --release -j 7``            SIGNOFF PASS, 31 passed     2,025 s
``signoff run signoff/ballarat_dpd_k3.toml --release -j 7``              SIGNOFF PASS, 30 passed     1,512 s
``make GRADE=1250 handoff``, first                                       stopped at the outline      749 s
                                                                         match (below)
``make handoff``                                                         passed                      1,158 s
``make GRADE=1250 handoff``, again                                       passed                      532 s
``make eco1_handoff``                                                    passed                      640 s
``make LEVEL=ballarat_dpd_k3 handoff``                                   passed                      570 s
=======================================================================  ==========================  ===========

``make signoff`` ran the 1.125 GHz grade, then ECO 1 (``make
eco1_signoff``), then the derivative (``make LEVEL=ballarat_dpd_k3
signoff``), each with its project scripts. Each ``--release`` run had its own ``--out`` (``build/signoff/release``,
``build/grade1250/signoff/release``, ``build/eco1/signoff/release``,
``build/k3/signoff/release``) and read the layout and the ``--record`` run's
files of its level. The sign-offs themselves took 1,369 s (1.125 GHz grade),
1,329 s (1.25 GHz grade), 1,684 s (ECO 1) and 1,252 s (derivative), the
latest check's time in each run's lines; the rest of each wall time is the
layout and the project's scripts. The ``--record`` runs wrote their figures
into ``runs/signoff.csv``, and every figure equalled the one committed
before, so the file did not change.

Released databases
------------------

``make signoff`` ran the hash step on each grade's final DEF, and ECO 1's
stage ran it twice on its start before it began:

.. code-block:: text

   check_release_def: build/flow/results/final/ballarat_dpd.def has sha256 07e5f0e94a2f24b9115291e7b40a6711c05a56a0da227f937d4a1b9d2e74a3e7, equal to release 1.4, make signoff at 4f750c5
   check_release_def: build/grade1250/flow/results/final/ballarat_dpd.def has sha256 679a3546594bebe2da3f53bea6db0bb4cd26b0fdffc29917325e6f335bade2e5, equal to release 1.4, make GRADE=1250 signoff at 4f750c5

Final DEFs of the run, as each sign-off report lists them:

=====================  ====================  ==============================================
Level                  sha256, first 16      Same as
=====================  ====================  ==============================================
1.125 GHz grade        07e5f0e94a2f24b9      release 1.4
1.25 GHz grade         679a3546594bebe2      release 1.4
ECO 1                  9f08980bd7a533de      run record Release 1.6, first part
Derivative K3          6b4abbbd2a869ccf      run record Sign-off of derivative K3
=====================  ====================  ==============================================

Since each layout repeats one made before, the pictures of those records
show it. ``flow/picture_placement.py`` on this run's final DEFs wrote
``runs/ballarat_dpd.png``, ``runs/2026-12-21-eco1-samplers.png`` and
``runs/2026-12-21-k3-signoff.png`` again byte for byte (``cmp``).

Verdicts
--------

======================  ========================  ========================  ==================  =============
Level                   ``--record``              ``--release``             Project scripts     Hand-off
======================  ========================  ========================  ==================  =============
1.125 GHz grade         SIGNOFF PASS, 28 passed   SIGNOFF PASS, 29 passed   every one passed    passed
1.25 GHz grade          SIGNOFF PASS, 28 passed   SIGNOFF PASS, 29 passed   every one passed,   passed
                                                                            utilization listed
ECO 1                   SIGNOFF PASS, 30 passed   SIGNOFF PASS, 31 passed   every one passed    passed
Derivative K3           SIGNOFF PASS, 29 passed   SIGNOFF PASS, 30 passed   every one passed    passed
======================  ========================  ========================  ==================  =============

.. code-block:: text

   SIGNOFF PASS ballarat_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ballarat_dpd_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ballarat_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ballarat_dpd_k3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ballarat_dpd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ballarat_dpd_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ballarat_dpd_k3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first four lines are the ``--record`` runs, the last four the
``--release`` runs. ECO 1's runs passed ``frozen`` (5 of 5), ``goals`` (10 of
10) and ``faults`` (7 of 7), and the derivative's ``goals`` (3 of 3) and
``faults`` (7 of 7).

The one project row is the 1.25 GHz grade's utilization, held to its line:

.. code-block:: text

   listed miss: build/grade1250/reports/outline.txt failed on "utilization 56.56% (standard cells, taps and SRAMs over the core), target 54 +- 2 points", row outline_ballarat_dpd_1250
   LISTED CHECKS PASS: build/grade1250/reports/outline.txt has 1 failures, each in a row of outline_ballarat_dpd_1250

The project's scripts ended with these lines in the chain's log:

.. code-block:: text

   eco1 scripts: every script passed
   k3 scripts on the sources: every script passed
   k3 scripts on the netlist: every script passed
   k3 scripts on the layout: every script passed
   k3 scripts: every script passed
   exit 0 after 12865 s

Each grade's scripts printed ``SCAN SHIFT PASS`` with ``clk`` 0 and 400 ps
behind ``ring_clk``, ``FOUR-STATE PASS`` and ``RING PAIR PASS`` on the RTL
and the netlist, ``PORT RESET PASS`` in three runs, ``ACCUMULATOR RESET
PASS: every run, 228 first products after a DSP reset``, ``CORRELATOR
PASS`` and ``BENCH AT EVERY K PASS: 2 3 4``.

The derivative's floorplan and spare check, and the spare check after the
clock tree, routing, the ECO stage and the final report, passed:

.. code-block:: text

   PASS: scan chains: 8 chains of 770 to 771 registers, 6164 of 6164 stitched, 54 spare flip-flops apart
   PASS: spare count: 24 clk groups and 1 ring groups, 368 cells, 47.443 um2
   PASS: spare reach: every point of the standard-cell area within 18.87 um of a clk group, limit 20 um, farthest at (1.08, 112.32)
   PASS: spare ties: 709 inputs on 53 tie nets, every output open
   PASS: spares outside the chains: 54 spare flip-flops with scan input and enable tied low and nothing on their outputs
   PASS: ring group: ring_1 has 6 flip-flops and 21 gates, 0.1 um from the middle of u_ring, needs one with 5 flip-flops and 21 gates within 20 um
   PASS: spare clock leaves: 54 spare flip-flops on 28 ungated leaf buffers of their own clocks

Figures
-------

Every figure below equals the one of the earlier run that made the same
layout. Slack is in ps.

===================================  ============  ============  ============  ============
Figure                               1.125 GHz     1.25 GHz      ECO 1         K3
===================================  ============  ============  ============  ============
Cells at synthesis                   50,225        53,274        50,481        40,606
Cells after layout                   53,973        57,023        54,097        44,052
Cell area, SRAMs and taps aside      7,940 um2     8,276 um2     7,958 um2     6,546 um2
Die                                  24,193 um2    24,193 um2    24,193 um2    20,238 um2
Utilization after routing            55.13%        56.56%        55.21%        55.35%
Setup, functional, SS                +26.9         +21.8         +26.9         +27.4
Hold, both modes, FF                 +12.7         +12.7         +12.7         +12.7
Power (estimate)                     73.75 mW      84.02 mW      73.80 mW      61.56 mW
ECO cells added, nets rerouted       n/a           n/a           124, 285      n/a
===================================  ============  ============  ============  ============

The report lines behind the figures stand in
``runs/2026-12-21-release-1.6-lines.txt`` (1.125 GHz),
``-lines-1250.txt``, ``-lines-eco1.txt`` and ``-lines-k3.txt``, which
``scripts/record_lines.py`` wrote from this run's build folders (``build``,
``build/grade1250``, ``build/eco1 --variant eco1`` and ``build/k3
--variant k3``). Each file's first line names its DEF's hash.

Mutant survivors
----------------

The mutant runs kept their survivors:

- Both grades: mutant 5 (an accumulator's upper limit, reached only by the
  correlator's own test), 95 (the x buffer's SRAM enable stuck high) and 105
  (a bit of the accumulator's lower limit).
- ECO 1: the same three, and 94 (the correlator's accumulator held out of
  the DSP reset), which ``make accumulator_reset`` stops on the RTL.
- Derivative K3: 24 (a bit of term 1's aligned valid flag copy, stuck high),
  93 and 103, the derivative's numbers for the block's 95 and 105.

Hand-off
--------

The first ``make GRADE=1250 handoff`` wrote and read back every view of that
grade and then stopped where it compares its abstract with the 1.125 GHz
grade's, which was not yet written:

.. code-block:: text

   FAIL: build/handoff/ballarat_dpd.lef: cannot be read ([Errno 2] No such file or directory: 'build/handoff/ballarat_dpd.lef')

After ``make handoff``, the second ``make GRADE=1250 handoff`` passed:

.. code-block:: text

   PASS: cell name: ballarat_dpd and ballarat_dpd
   PASS: outline: (0.000 0.000) to (195.642 123.660) um and (0.000 0.000) to (195.642 123.660) um
   PASS: pin names: 188 and 188 pins
   PASS: pin directions, layers and shapes: 188 of 188 pins alike, 222 shapes
   4 passed, 0 failed

Each hand-off shipped from its ``--record`` run, with the status line
``Signed off: every check of the run passed or had nothing to judge.``, and
its read-back passed. The timing models' minimum periods, in ps:

====================  ===========  ================  ===========  ================
Level                 ``clk`` SS   ``ring_clk`` SS   ``clk`` FF   ``ring_clk`` FF
====================  ===========  ================  ===========  ================
1.125 GHz grade       862.1        971.0             504.9        495.5
1.25 GHz grade        778.3        1,057.4           465.9        527.5
ECO 1                 862.1        998.4             504.9        514.3
Derivative K3         862.8        879.3             505.3        451.2
====================  ===========  ================  ===========  ================

Failed or unchecked
-------------------

- The first ``make GRADE=1250 handoff`` stopped, as above, because the
  1.25 GHz grade's hand-off compares its abstract with the 1.125 GHz
  grade's, and needs that one written first.
- The 1.25 GHz grade's utilization after routing, 56.56%, is over 54 +- 2
  points and stands as its project row.
- The mutant survivors above are listed, not killed.
- The derivative's mutant 24 (term 1's aligned valid flag stuck high)
  reaches no port, since every term stores the same valid flag and only
  their AND is used. ``make align_valid``, added after this release, checks
  the alignment unit's outputs and stops a copy with that change
  (``tests/align_valid``), but the sign-off's mutant run still keeps it.
- Mutant 94 survives ECO 1's mutant run, as before. ``make
  accumulator_reset`` stops its change on the RTL.
