Release runs of commit 0b2b69d (release 1.3, both speed grades)
================================================================

Release 1.3 offers the block in two speed grades from one commit: the
1.125 GHz grade of release 1.2 and a 1.25 GHz grade with ``clk`` at 800 ps,
with the same RTL, ports, pins, SRAMs and outline. Since release 1.2 the
layout of both grades orders the scan chains again once the clock tree is
built, the hand-off can ship a grade whose only failures stand in
``tb/pending``, and CI runs both grades. The RTL did not change. The first
layout of the 1.25 GHz grade and its path classes are in the run record of
that grade (``2026-12-20-grade-1250.rst``), and the scan order trial in
``2026-12-20-scan-order.rst``.

``make signoff`` and ``make GRADE=1250 signoff`` ran side by side in a fresh
checkout of commit 0b2b69d inside the project's folder, so that the locked
limits stood beside it, with an empty build folder and without
``--record``, so that ``lock``, ``goals`` and ``record`` were judged. Each
rebuilt synthesis and the whole layout, ran the sign-off command and every
script of the project. Then the ``--release`` run of each grade (its own
``--out``) and ``make handoff`` and ``make GRADE=1250 handoff`` ran on the same
build. The final DEF of each grade is byte-identical to that of the
``--record`` runs below (sha256 ``ac2b1ca3774b1ced`` and
``748f777986280b90``).

.. image:: 2026-12-20-release-1.3.png

The 1.125 GHz grade, routed. The 1.25 GHz grade has the same floorplan:

.. image:: 2026-12-20-release-1.3-1250.png

Cause and fix
-------------

Release 1.2 stitched the scan chains by location after the first global
placement, before any clock arrival was known, so many hops launched from a
register that the tree reached early into one that it reached late. Those
hops took most of the hold buffers of the layout: 2,765 in the 1.125 GHz
grade and 2,909 in the first layout of the 1.25 GHz grade, whose utilization
after routing came to 57.30% against its 55 +- 2 points. The layout now
orders each chain again after the clock tree, within its segments, taking as
the next register the first of the following 24 whose hop keeps a hold margin
of -2 ps or more at FF, with the credit of the two registers' shared tree
(``flow/scan_reorder.tcl``). It gave the trial's figures exactly:

.. code-block:: text

   1.125 GHz, 4_1_cts: all chains short hops 2053 to 703 wire 16584 to 23952 um
   1.25 GHz,  4_1_cts: all chains short hops 1806 to 631 wire 16693 to 23565 um

Both grades' figures in ``runs/signoff.csv`` then moved by more than 2% (cell
area, setup slack, wire length), so one full sign-off of each grade with
``--record`` renewed them (commit 6534d80, on the layouts of commit 787997c).
A ``make signoff`` of both grades in a clean checkout of 6534d80 gave the
same verdicts as below and the same final DEFs. ``make handoff`` on the build
of the ``--record`` runs, whose layouts are the same, failed its read-back
summary on the 1.125 GHz grade:

.. code-block:: text

   FAIL: setup func at FF, +0.9 ps at y_out_data[22], where line 3 of flow/handoff_differences.tsv lists y_out_data[9]

The difference has the cause listed for release 1.2 (the shipped constraints
name the reference register that the write-back picks on the SS wires, and
the sign-off picks its own at FF), but its endpoint moved with the layout.
Commit 0b2b69d renews the two rows with the new endpoint and registers, so
the release runs were made again from that commit. The project scripts of the
6534d80 checkout were stopped at that point.

The testbench runs ``ring_clk`` at a fixed 4.000 ns and takes ``clk`` from
the grade's design file. At 800 ps the ratio is exactly 5, so every command
of a run crosses at the same phase of ``clk``:

.. code-block:: text

   MISMATCH at 8019000 ps: commands crossed at only 1 of 8 phases of the clk period
   command phases across the clk period, in eighths: 0 0 0 0 33 0 0 0
   1 mismatches
   BENCH FAIL

That one check fails in ``test=commands`` with seeds 1 and 2 on the RTL and
both netlists, with no data mismatch, and the coverage and mutant runs stop
on it. The testbench is locked, so these items stand in ``tb/pending``, and
the 1.25 GHz grade is not signed off (design review, row R26).

Verdicts
--------

1.125 GHz grade, ``make signoff`` (its last check ended 1,418 s into the
sign-off command):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  coverage     5 of 5 items passed, 122 s
   PASS  crossings    10 of 10 items passed, 173 s
   PASS  slack        36 of 36 items passed, 372 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  equiv        6 of 6 items passed, 1105 s
   PASS  mutants      2 of 2 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  rtl          7 of 7 items passed, 1418 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.25 GHz grade, ``make GRADE=1250 signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  bench        14 of 16 items passed, 103 s
   OPEN  coverage     1 of 2 items passed, 103 s
   OPEN  mutants      0 of 1 items passed, 148 s
   PASS  crossings    10 of 10 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  slack        36 of 36 items passed, 480 s
   OPEN  gatesim      20 of 24 items passed, 1059 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  rtl          7 of 7 items passed, 1298 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ballarat_dpd_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The two ``make signoff`` runs took 58 minutes 10 seconds and 57 minutes
14 seconds side by side, with the ``--release`` runs beside them for their
last half hour.

``signoff run signoff/ballarat_dpd.toml --release`` on the same build gave
SIGNOFF PASS with ``"release": true`` and nothing left out (25 minutes 25
seconds). The 1.25 GHz grade's ``--release`` run, where nothing may be open,
gave what it must while its open items stand (24 minutes 4 seconds):

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 105 s
   FAIL  gatesim      20 of 24 items passed, 1128 s
   SIGNOFF FAIL ballarat_dpd_1250 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Both grades
-----------

From each grade's sign-off report (``report.json``), the flow's logs, and
``make reports`` of the same run. Slacks are the worst of the block in each
mode and corner.

======================================  ==============================  ==============================
Figure                                  1.125 GHz (889 ps)              1.25 GHz (800 ps)
======================================  ==============================  ==============================
Setup, functional mode                  +34.0 ps SS, +178.6 FF          +24.3 ps SS, +158.2 FF
Hold, functional mode                   +13.9 ps FF, +31.0 SS           +14.0 ps FF, +32.6 SS
Setup, test mode                        +4,374.5 ps SS, +4,633.3 FF     +4,418.2 ps SS, +4,646.4 FF
Hold, test mode                         +13.9 ps FF, +27.5 SS           +11.2 ps FF, +32.6 SS
East outputs, setup at SS               +97.7 ps (``y_out_data[22]``)   +77.3 ps (``y_out_data[4]``)
Skew at the port registers              5.8 ps (clk, FF), 8.6 test      3.8 ps (clk, SS), 5.6 test
SLVT share                              11.80%                          17.85%
Cells at synthesis                      50,225                          53,274
Cells placed                            54,307                          57,822
Cell area                               7,990.9 um2                     8,371.8 um2
Utilization after routing               55.34% (54 +- 2)                56.96% (55 +- 2)
Wire length                             316,805 um                      326,532 um
Power on test=workload at TT            74.12 mW (4 mW per SRAM)        84.51 mW (4.5 mW per SRAM)
Static drop                             0.52% VDD, 0.53% VSS            0.58% VDD, 0.57% VSS
Accumulator loops                       +123.3 ps SS, +44.1 FF,         +109.6 ps SS, +48.1 FF,
                                        320 of 320, no exception        320 of 320, no exception
Hold buffers: placement, clock tree,    104, 359, 303,                  78, 421, 317,
global route, ECO passes                44, 783 and 99                  30, 965 and 64
Hold buffers in all                     1,692 (release 1.2: 2,765)      1,875 (first layout: 2,909)
``ring_clk`` root buffers               7                               7
Exceptions (sign-off count)             11 over 934 endpoints           11 over 934 endpoints
======================================  ==============================  ==============================

Power and drop are estimates, since the SRAM has a typical-only view. The
1.125 GHz grade's setup improved from +24.0 ps in release 1.2, because about
1,000 fewer buffers crowd the placement. Its hold moved from +13.4 to
+13.9 ps. The 1.25 GHz grade's worst hold, +11.2 ps at FF in the test mode,
is at a receiver of ring data, ``u_update.coefficients[99]`` from
``u_ring.coefficients[99]``, under the 12 ps that the ECO repairs to on its
own extraction (design review, row R29).

No RTL change was made. The placed report of the 1.25 GHz grade's first
layout showed every path class meeting 800 ps with the released RTL (run
record of the grade, section Placement at 800 ps), so the order of cost that
the grade allows stopped at the layout.

Worst paths
-----------

``make report_worst_paths`` of each grade, from the sign-off's own
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``:

.. code-block:: text

   1.125 GHz, setup at SS
   slack_ps  launch_ps  capture_ps  data_ps  stages  start -> end
       34.0      294.7       251.0    793.0      25  u_cdc.lags[9]$_SDFFE_PP0P_ -> u_basis.g_term[2].part_q[0][28]$_DFF_P_/D
       35.3      297.0       254.0    793.2      20  g_corr[3].u_correlator.term_q[2]$_DFF_P_ -> g_corr[3].u_correlator.iq_low[15]$_DFF_P_/D
       36.2      294.8       252.8    784.6      25  u_cdc.lags[13]$_SDFFE_PP0P_ -> u_basis.g_term[3].part_q[1][19]$_DFF_P_/D
       36.7      296.0       252.4    783.0      28  u_cdc.lags[5]$_SDFFE_PP0P_ -> u_basis.g_term[1].part_q[0][21]$_DFF_P_/D
       37.3      295.7       254.8    801.7      22  g_corr[2].u_correlator.term_q[2]$_DFF_P_ -> g_corr[2].u_correlator.qq_low[15]$_DFF_P_/D

   1.25 GHz, setup at SS
   slack_ps  launch_ps  capture_ps  data_ps  stages  start -> end
       24.3      332.2       287.1    710.5      23  u_cdc.lags[4]$_SDFFE_PP0P_ -> u_basis.g_term[1].part_i[1][17]$_DFF_P_/D
       25.1      330.1       283.5    702.9      23  u_cdc.lags[0]$_SDFFE_PP0P_ -> u_basis.g_term[0].part_i[0][29]$_DFF_P_/D
       25.1      330.1       285.1    703.4      25  u_cdc.lags[0]$_SDFFE_PP0P_ -> u_basis.g_term[0].part_q[1][23]$_DFF_P_/D
       25.3      331.1       285.2    710.1      19  g_corr[2].u_correlator.term_q[8]$_DFF_P_ -> g_corr[2].u_correlator.qq_high[14]$_DFF_P_/D
       25.3      332.2       286.0    715.4      24  u_cdc.lags[5]$_SDFFE_PP0P_ -> u_basis.g_term[1].part_q[0][31]$_DFF_P_/D

   1.125 GHz, hold at FF
       13.9      164.7       190.3     29.0       1  u_error.ii_high[1][0]$_DFF_P_ -> u_error.ii_low[1][5]$_DFF_P_/SI
       14.0      163.9       189.4     29.9       1  u_error.iq_high[0][2]$_DFF_P_ -> u_error.qi_low[0][2]$_DFF_P_/SI
       14.0      162.2       187.2     31.5       1  u_update.g_coefficient[1].g_part[0].third_stepped[10]$_DFF_P_ -> u_update.coefficients[61]$_SDFFE_PP0P_/SI
       14.0      159.6       184.7     29.1       1  u_basis.filter_terms[23]$_DFF_P_ -> u_basis.buffer_terms[15]$_DFF_P_/SI
       14.0      163.2       188.7     30.1       1  u_filter.sum_valid$_SDFF_PP0_ -> u_filter.product_sample_i[1]$_DFF_P_/SI

   1.25 GHz, hold at FF
       14.0      181.9       208.7     26.8       1  u_basis.sample_line[1][22]$_DFF_P_ -> u_basis.sample_line[1][25]$_DFF_P_/SI
       14.0      181.7       208.8     32.2       1  u_align.aligned_terms[43]$_DFF_P_ -> g_corr[1].u_correlator.term_i[8]$_DFF_P_/SI
       14.1      182.4       208.5     26.3       1  u_basis.sample_line[0][23]$_DFF_P_ -> u_basis.sample_line[1][24]$_DFF_P_/SI
       14.1      179.7       206.8     31.1       1  u_align.sample_holding[6]$_DFF_P_ -> u_align.sample_holding[4]$_DFF_P_/SI
       14.1      181.9       208.3     30.8       1  u_basis.g_term[1].part_q[0][14]$_DFF_P_ -> u_basis.g_term[1].part_q[0][15]$_DFF_P_/SI

The worst setup paths of both grades are the basis terms' products behind the
lag registers and the correlators' partial products, 783 to 802 ps of data in
the 1.125 GHz grade and 703 to 715 ps in the 1.25 GHz grade, where synthesis
at 800 ps and the repairs built faster and larger logic (17.85% SLVT). Their
launch clock arrives 41 to 47 ps after their capture clock with the 5%
derates. The worst hold paths of the functional mode are scan hops at the
12 ps repair margin.

Own scripts
-----------

Every script of the project passed in both grades' ``make signoff``:

.. code-block:: text

   1.125 GHz                                          1.25 GHz
   PASS: SLVT share 11.80% is within 35%             PASS: SLVT share 17.85% is within 35%
   PASS: clk skew at the port registers 8.3 ps at SS PASS: clk skew at the port registers 7.5 ps at SS
   PASS: utilization 55.34%, target 54 +- 2 points   PASS: utilization 56.96%, target 55 +- 2 points
   PASS: aspect ratio 1.592, target 1.6 +- 0.03      PASS: aspect ratio 1.592, target 1.6 +- 0.03
   PASS: latency_cycles 8 in every run, bound 10     PASS: latency_cycles 8 in every run, bound 10
   SCAN SHIFT PASS: 8 chains, clk 0 ps behind ring_clk      (both grades)
   SCAN SHIFT PASS: 8 chains, clk 400 ps behind ring_clk    (both grades)
   FOUR-STATE PASS, RING PAIR PASS, PORT RESET PASS (3 runs), CORRELATOR PASS  (both grades)
   Accumulator loops, scan timing (func and shift, SS and FF), port clocks: 0 failed  (both grades)

The port clock report's "skew" is the spread from the earliest to the latest
port register, which it holds to 30 ps. The scan shift test ran on each
grade's final netlist, whose chains the layout ordered again, with the chain
lengths of the stitch report.

Hand-off
--------

``make handoff`` took 7 minutes 24 seconds and ``make GRADE=1250 handoff``
8 minutes 35 seconds, one after the other, with ``make ci`` beside them. Every
view of both grades was built and read back. The 1.125 GHz grade's read-back
summary (``work/readback_summary.txt``):

.. code-block:: text

   Hand-off read-back against sign-off run build/signoff/full (verdict PASS, signed off: yes, report.json of 2026-12-20T18:50 UTC)
   mode   corner check   read-back   sign-off difference  endpoint
   func   SS     setup       +34.0      +34.0       +0.0  u_basis.g_term[2].part_q[0][28]$_DFF_P_/D
   func   SS     hold        +31.0      +31.0       +0.0  u_basis.buffer_terms[15]$_DFF_P_/SI
   func   FF     setup      +179.5     +178.6       +0.9  y_out_data[22]
   func   FF     hold        +13.9      +13.9       +0.0  u_error.ii_low[1][5]$_DFF_P_/SI
   shift  SS     setup     +4374.5    +4374.5       +0.0  sram_clock_gate_5/SE
   shift  SS     hold        +27.5      +27.5       +0.0  u_cdc.result_at[14]$_SDFFE_PP0P_/D
   shift  FF     setup     +4632.4    +4633.3       -0.9  sram_clock_gate_5/SE
   shift  FF     hold        +13.9      +13.9       +0.0  u_error.ii_low[1][5]$_DFF_P_/SI

The two differences of 0.9 ps are listed with their cause in
``flow/handoff_differences.tsv``. In the 1.25 GHz grade every read-back figure
was within 0.2 ps of the sign-off's, and its status file begins:

.. code-block:: text

   Ballarat-DPD hand-off views from sign-off run build/grade1250/signoff/full, verdict OPEN
   NOT SIGNED OFF: the checks bench, coverage, mutants, gatesim are open, with these failed items in pending rows:

It lists the eight failed items with their reasons. ``make outline_match`` at
the end of that hand-off compared the two grades' abstracts:

.. code-block:: text

   PASS: cell name: ballarat_dpd and ballarat_dpd
   PASS: outline: (0.000 0.000) to (195.642 123.660) um and (0.000 0.000) to (195.642 123.660) um
   PASS: pin names: 188 and 188 pins
   PASS: pin directions, layers and shapes: 188 of 188 pins alike, 222 shapes

The timing models give a minimum period for ``clk`` of 855.4 ps at SS in the
1.125 GHz grade and 775.9 ps in the 1.25 GHz grade. The accumulator loop
reports of both hand-offs passed, 320 of 320 endpoints with no exception, and
their short copies beside this record
(``ballarat_dpd_accumulator_loops.txt`` and
``ballarat_dpd_1250_accumulator_loops.txt``) were written in the release
checkout and name commit 0b2b69d.

CI
--

``make ci`` from a fresh clone with an empty home ran all 13 steps of each
grade and passed in 657 seconds, beside the hand-offs. In the 1.25 GHz grade
the bench at each K passed 10 of 12 runs and held the two ``test=commands``
runs to their rows in ``tb/pending``:

.. code-block:: text

   LISTED MISSES PASS: 10 of 12 runs passed, 2 failed runs stand in tb/pending
   BENCH AT K = 4 OPEN: 2 failed runs stand in tb/pending
   BENCH AT EVERY K OPEN: 2 3 4, with failed runs that stand in tb/pending
   ci, grade 1250: 13 passed, 0 failed
   ci: both grades passed

Checks seen failing
-------------------

- The hand-off's gate on doctored copies of a sign-off report: a verdict of
  PARTIAL, a check that failed with no pending row, a failed item without its
  pending reason, and an OPEN run without the grade's ``HANDOFF_ACCEPT_OPEN``
  each stopped it before any view.
- ``scripts/listed_misses.py`` failed on a failed run that no row covers, on
  a row that covers no failed run, on an unreadable verdict line, on an empty
  verdict list, and on the 1.25 GHz grade's two failed runs held to the
  1.125 GHz grade's rows.
- The read-back summary failed on the release 1.2 row of the differences
  list, above.
- The scan order step refused a truncated chain file and two swapped
  registers in a copy, and stopped on an inverter pair on one hop in its first
  trial (scan order record).

Not run
-------

The 1.25 GHz grade's command crossings were not judged across phases, for
the reason above, and no other testbench was written for them, since the
testbench is locked. The scan shift test simulates shift only, with no
capture and no ATPG pattern set. Power, drop and SRAM timing rest on the
typical-only SRAM view and are estimates. The two grades' hand-off runs were
not timed alone, since other runs shared the machine.
