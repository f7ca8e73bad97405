Release 1.4 runs of commit 4f750c5 (both speed grades)
=======================================================

Commit 4f750c5 is release 1.4. Since the runs of commit b1da30f
(``2026-12-20-release-1.4-runs.rst``) the lock holds the testbench of commit
3e3273d, ``make signoff`` and ``make ci`` take the sign-off's own exit status,
the scan timing report holds the uncertainty between the two test clocks to
the specification's figures, the ECO times the wires that OpenROAD extracts
and repairs hold in a second round, and the record lines quote the placed
utilization. Only the ECO stage of the flow changed, so both grades' layouts
are those of b1da30f up to the routed database. The RTL, pins, SRAM
positions and outline are those of release 1.3.

Both grades ran from one clean checkout of 4f750c5, with the locked files
beside it and an empty build folder, side by side, the layout at eight
threads and the sign-off at seven (``-j 7``):

======================================================================  ===========  ===========
Step                                                                    1.125 GHz    1.25 GHz
======================================================================  ===========  ===========
``make signoff SIGNOFF_ARGS="--record -j 7"`` (``GRADE=1250`` beside)   3,625 s      3,411 s
``signoff run signoff/NAME.toml --release -j 7 --out .../release``      1,393 s      1,503 s
``make handoff``                                                        532 s, 215 s 532 s
======================================================================  ===========  ===========

The two grades shared the machine throughout, and each ``--release`` run
overlapped the other grade's project scripts or hand-off, so no time here is
that of a run alone. One sample of the memory while both sign-offs ran showed
21 GB of 47 GB in use. The 1.125 GHz hand-off ran twice, as described below.

.. image:: 2026-12-21-release-1.4.png
   :width: 100%

The 1.125 GHz grade, routed. The 1.25 GHz grade has the same floorplan:

.. image:: 2026-12-21-release-1.4-1250.png
   :width: 100%

Verdicts
--------

Both grades are signed off, with and without ``--release``. The verdict lines
from ``build/signoff/full.log`` and the two ``--release`` logs:

.. code-block:: text

   SIGNOFF PASS ballarat_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off exited with 0
   SIGNOFF PASS ballarat_dpd_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off exited with 0

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ballarat_dpd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ``--release`` report gives ``"release": true`` and nothing left out.
Every project script of both ``make signoff`` runs passed, and both exited
with 0. The one project row, the 1.25 GHz grade's utilization, held its
exact line:

.. code-block:: text

   FAIL: utilization 56.56% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   LISTED CHECKS PASS: build/grade1250/reports/outline.txt has 1 failures, each in a row of outline_ballarat_dpd_1250

Hold margin of the ECO
----------------------

In the runs of commit b1da30f the ECO met its 12 ps hold margin in its own
timing, while the sign-off measured +10.2 ps (1.125 GHz) and +11.9 ps
(1.25 GHz) at FF in the test mode. On the final layout of b1da30f, the hold
path into ``u_update.coefficients[46]`` had 16.2 ps of slack on the router's
own extraction, 10.1 ps in the same timing session on OpenROAD's extraction,
and 10.2 ps in the sign-off. OpenROAD's extraction with the platform's via
resistance reproduced the sign-off, and without it read 16.9 ps, so the
router's extraction leaves the vias out. The ECO now times the wires that
OpenROAD extracts from each stage's DEF, with the platform's via resistance
on every cut layer (``flow/extract.tcl``, ``flow/cut_resistance.tcl``). Its
first round matches the ring clock and repairs setup and hold, and its second
times the first round's result in both modes and repairs hold again where an
endpoint is under 12 ps. From the lines files:

.. code-block:: text

   ECO round 1, before repair: worst hold at the fast corner 6.5 ps functional, -28.8 ps test mode, under the 12 ps margin
   [INFO RSZ-0032] Inserted 194 hold buffers.
   [INFO RSZ-0032] Inserted 612 hold buffers.
   ECO round 2, before repair: worst hold at the fast corner 12.7 ps functional, 12.7 ps test mode, meets the 12 ps margin
   ECO result: worst hold at the fast corner 12.7 ps functional, 12.7 ps test mode, meets the 12 ps margin

In the 1.25 GHz grade the first round inserted 396 and 540 buffers from
3.2 ps and -26.3 ps, and the second round found nothing under the margin.
The sign-off agreed with the ECO to 0.1 ps: +12.7 ps at FF in both modes in
both grades. The ring clock chain is 7 BUFx4 (1.125 GHz) and 6 BUFx4
(1.25 GHz), as before. The second round repaired nothing in either grade, so
on these layouts it serves as the check of the margin.

Before and after
----------------

The runs of commit b1da30f against these runs. Slack in ps, receivers as the
margin beyond the 20 ps pin budget at SS / FF.

===========================================  =====================  =====================
Figure                                       1.125 GHz              1.25 GHz
===========================================  =====================  =====================
Setup SS, functional                         +26.9 → +26.9          +21.8 → +21.8
Setup SS, test mode                          +4,024.3 → +4,023.9    +3,879.4 → +3,879.7
Hold FF, functional                          +12.1 → +12.7          +12.2 → +12.7
Hold FF, test mode                           +10.2 → +12.7          +11.9 → +12.7
DSP-side receivers, SS / FF                  81.8 / 10.2 → 92.5 /   87.2 / 11.9 → 95.8 /
                                             16.2                   16.4
Ring-side receivers, SS / FF                 46.1 / 18.7 → 42.8 /   37.2 / 17.4 → 37.2 /
                                             17.8                   16.4
Hold buffers                                 1,269 → 1,344          1,456 → 1,550
Cells                                        53,898 → 53,973        56,929 → 57,023
Cell area (um2)                              7,934.1 → 7,939.8      8,267.7 → 8,276.2
Utilization, placed                          54.62% → 54.62%        55.72% → 55.72%
Utilization, routed                          55.10% → 55.13%        56.52% → 56.56%
SLVT share                                   11.19% → 11.18%        18.90% → 18.86%
Power (estimate, mW)                         73.7 → 73.75           84.0 → 84.02
===========================================  =====================  =====================

The placed utilizations of b1da30f are the figures of ``make
check_floorplan`` on its builds, which stood in no record then. Their placed
DEFs equal these runs' byte for byte. The ECO's margin cost 75 and 94 hold
buffers (5.7 and 8.4 um2), and took the 1.25 GHz grade 0.04 points further
over the band.

Worst paths
-----------

From ``reports/worst_paths.txt`` and the sign-off's timing reports:

=======  ====================  ==========  ===================================================================
Grade    Mode and check        Slack (ps)  Path
=======  ====================  ==========  ===================================================================
1.125    functional, setup SS  +26.9       ``u_cdc.lags[12]`` to ``u_basis.g_term[3].part_q[1][23]``, 24 stages
1.125    functional, hold FF   +12.7       ``u_basis.sample_line[2][17]`` to ``u_basis.sample_line[2][19]/SI``
1.125    test, setup SS        +4,023.9    ``scan_en`` to ``u_align.sample_high[13]/SE``
1.125    test, hold FF         +12.7       the functional path above
1.25     functional, setup SS  +21.8       ``u_cdc.lags[9]`` to ``u_basis.g_term[2].part_i[0][27]``, 25 stages
1.25     functional, hold FF   +12.7       ``u_basis.sample_line[3][9]`` to ``u_basis.sample_line[3][13]/SI``
1.25     test, setup SS        +3,879.7    ``scan_en`` to ``u_ring.step[4]/SE``
1.25     test, hold FF         +12.7       the functional path above
=======  ====================  ==========  ===================================================================

The worst hold paths of both modes are now scan shift paths between
neighbouring registers, one scan cell and no logic, with the hold buffers
that the ECO's margin leaves. The receivers between the clocks are at least
3.5 ps above them.

Hand-off
--------

Both grades' hand-off gates read a SIGNOFF PASS run of the final layout. The
1.25 GHz hand-off passed at once, every read-back figure within 0.5 ps of the
sign-off's. The first 1.125 GHz hand-off stopped at the read-back summary:

.. code-block:: text

   FAIL: setup func at FF, -1.1 ps at y_out_data[9], where line 3 of flow/handoff_differences.tsv lists y_out_data[22]
   FAIL: setup shift at SS, +0.5 ps at u_align.sample_high[13]$_DFFE_PP_/SE, over 0.5 ps and not listed in flow/handoff_differences.tsv
   FAIL: setup shift at FF, +1.1 ps at u_align.sample_high[13]$_DFFE_PP_/SE, where line 4 of flow/handoff_differences.tsv lists sram_clock_gate_5/SE

The shipped constraints refer the ``clk`` port budgets and ``scan_en`` to
``u_filter.partial_carry[1][15]``, and the sign-off refers them to
``u_align.g_term[2].write_data[33]`` at SS and ``u_cdc.delay[7]`` at FF. Their
late clock arrivals on the sign-off's parasitics differ by 0.51 ps at SS
(319.49 and 320.00 ps) and 1.13 ps at FF (198.01 and 199.14 ps), which are the
three differences. The list of release 1.3 named its own endpoints, so it
was renewed with these three rows and causes, and the hand-off then passed on
the same build. The renewed list changes no view.

Timing models, minimum period in ps, from the read-back summaries:

=========  =================  =================
Grade      SS (clk, ring_clk)  FF (clk, ring_clk)
=========  =================  =================
1.125      862.1, 971.0        504.9, 495.5
1.25       778.3, 1,057.4      465.9, 527.5
=========  =================  =================

Checks seen failing
-------------------

Each with its input under ``tests/`` and its stop line in that folder's
README: the scan timing report on a pin budget of 10 ps
(``tests/scan/shift_pin_budget_10.sdc``, ``the setup uncertainty from clk to
ring_clk is 37.0 ps, not the specification's 47 ps``) and without one; the
hand-off gate on an OPEN, a PARTIAL and a failed-check report
(``tests/handoff_gate``); the record lines on a missing or unfinished
floorplan check (``tests/record_lines``). ``make signoff`` was seen to stop on
a sign-off that exits 1 or 2 with a stand-in command first on the path,
outside the repository; that stand-in is not kept.

Not run or not checked
----------------------

- The second round of the ECO repaired nothing in either grade, here and in
  the trials before, so its repair has not yet acted on a layout.
- The scan test still simulates shift only; power, drop and SRAM timing are
  estimates from a typical-only SRAM view, and there is one RC model.
- Three mutants survive in each grade, as before.

Every figure above is quoted in ``2026-12-21-release-1.4-lines.txt`` and
``2026-12-21-release-1.4-lines-1250.txt``, generated by
``scripts/record_lines.py`` from the two build folders after the hand-off,
with the timing models' minimum periods, the read-back and the hand-off
status. The ``--release`` verdicts and the handoff's first stop are quoted
from their logs above.
