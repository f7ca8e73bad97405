Release sign-off of commit 8066b4b (release 1.1)
================================================

Release 1.0 (commit 166858c) timed the scan inputs against both clocks, left
them 5 ps of hold, cut every path between the clocks in the scan shift mode
and shipped parasitics that the sign-off had not read. Release 1.1 fixes the
constraints, the ECO stage and the hand-off (design review, rows R17 to R22).
The RTL, the outline and the SRAM placement did not change.

``make signoff`` ran in a fresh checkout of commit 8066b4b inside the
project's folder, so that the locked limits stood beside it, with an empty
build folder and without ``--record``, so that ``lock``, ``goals`` and
``record`` were judged. It rebuilt synthesis and the whole layout, ran the
sign-off command and every script of the project, and took 35 minutes 55 seconds. The
machine's used memory peaked at 22.7 GB, with ``make ci`` running beside it
for 9 minutes and the ``--release`` run for the last 6. Then
``signoff run signoff/ballarat_dpd.toml --release`` (its own ``--out``) and
``make handoff`` ran on the same build.

``runs/signoff.csv`` was renewed before, by a run with ``--record`` on the
layout of commit b0c3fa9 (commit c2aedce), because the exceptions, their
endpoints and the hold slack moved by more than 2%. The release run rebuilt
that layout byte for byte (the final DEF is identical) and its ``record``
check passed against those figures.

.. image:: 2026-12-20-release-1.1.png

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 474 s
   PASS  gatesim      24 of 24 items passed, 588 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  exceptions   3 of 3 items passed, 648 s
   PASS  ir           2 of 2 items passed, 781 s
   PASS  rtl          7 of 7 items passed, 885 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--release`` on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  drc          3 of 3 items passed, 532 s
   PASS  constrained  19 of 19 items passed, 556 s
   PASS  exceptions   3 of 3 items passed, 556 s
   PASS  rtl          7 of 7 items passed, 811 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out. It took 13
minutes 38 seconds, started while the project's scripts of ``make signoff``
still ran.

Before and after
----------------

Both columns are release sign-offs of a clean checkout. Hold buffers are
those of the ECO stage, which repairs at 5 ps and then at 12 ps.

=====================================  ===============================================  ============================================
Figure                                 1.0, commit 166858c                              1.1, commit 8066b4b
=====================================  ===============================================  ============================================
Setup, worst, functional mode          +19.5 ps SS, +120.7 TT, +163.6 FF                +25.7 ps SS, +130.4 TT, +165.9 FF
Hold, worst, functional mode           +5.6 ps FF (``scan_in[0]``), +10.6 TT, +21.3 SS  +13.3 ps FF (a scan hop), +20.0 TT, +29.8 SS
Hold inside the block at FF            +13.3 ps                                         +13.3 ps
Scan inputs, worst hold at FF          +5.6 ps (``scan_in[0]``)                         +25.6 ps (``scan_in[2]``)
Scan inputs timed against              both clocks, a crossing                          the clock of their chain's head
Shift mode, setup at SS, hold at FF    +4.57 ns, +5.6 ps                                +4.73 ns, +13.3 ps
Lockup latch, hold at FF               not timed (hold cut between the clocks)          +31.8 ps in, +4,909.7 ps out
Exceptions (sign-off count)            14, over 1,876 endpoints                         11, over 1,161 endpoints
Functional crossing bounds             212 and 251 endpoints                            211 and 244 endpoints
Shift exceptions between the clocks    4, over 942 endpoints                            1 hold cut, over 243 D pins
Hold buffers of the ECO stage          174 and 1,222                                    264 and 1,201
Cells placed                           55,580                                           55,337
Cell area                              8,054 um\ :sup:`2`                               8,042 um\ :sup:`2`
Wire length                            309,517 um                                       310,820 um
Power on test=workload at TT           74.22 mW                                         74.15 mW
Static drop                            0.50% VDD, 0.49% VSS                             0.52% VDD, 0.50% VSS
Port register skew from the mean       9.0 ps (clk, 0b6ccdd)                            5.0 ps (clk, FF), 1.2 ps (ring_clk)
Read-back, func setup at SS            +14.5 ps (fresh extraction)                      +25.7 ps, as signed off
Read-back, func hold at FF             +5.0 ps                                          +13.3 ps, as signed off
Model minimum period of ``clk`` at SS  874.5 ps                                         863.4 ps
=====================================  ===============================================  ============================================

Items closed
------------

=====  ===========================================================  ======================================================
Item   Change                                                       Closed by
=====  ===========================================================  ======================================================
R17    each scan port timed against the clock of its chain's end    ``make report_scan_timing`` in this run: no scan port
       cell only, in both modes                                     path crosses clocks; ``constrained`` and
                                                                    ``exceptions`` passed
R18    hold repaired to 12 ps at every endpoint, scan inputs        this run: hold +13.3 ps at FF anywhere, scan inputs
       included                                                     at least +25.6 ps
R19    shift clocks timed as one synchronous pair, one named hold   this run: ``make report_scan_timing`` proved 243 of 243
       cut into the D pins that ``scan_en`` deselects; the scan     pins; the scan shift test passed in phase and with
       shift test runs with ``clk`` 400 ps late                     ``clk`` 400 ps late
R20    the sign-off's own parasitics shipped, models written from   this run's ``make handoff``: read-back beside the
       them                                                         sign-off, below
R21    the worst register paths listed                              section Worst paths below
R22    figures that disagreed between files corrected               documents of commit 8066b4b
=====  ===========================================================  ======================================================

Without the hold cut, a timing-only sign-off (``--only timing``) of an
exploratory layout, whose synthesis and first stages had read the 1.0
functional constraints and whose later stages read the 1.1 ones, missed hold
in the shift mode at 229 endpoints at SS (worst -129.4 ps, ``u_cdc.request_toggle`` to the
first stage of the request synchronizer) and 243 at FF (worst -113.1 ps,
``u_ring.coefficients[67]`` to ``u_update.coefficients[67]``), all of them D
pins of the DSP-side receiving registers, and passed every other check.

Worst paths
-----------

``make report_worst_paths`` took these from the sign-off's own
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``, which hold the
five worst paths of each path group. Launch and capture are the clock
arrivals at the two registers' clock pins, and the stage count includes the
launching register.

.. code-block:: text

   setup at SS, clk, register to register, 5 worst in the sign-off's report
   slack_ps  launch_ps  capture_ps  data_ps  stages  start -> end
       25.7      293.7       251.0    793.6      26  u_cdc.lags[5]$_SDFFE_PP0P_ -> u_basis.g_term[1].part_q[0][19]$_DFF_P_/D
             cells: 5 FAx1, 3 AO21x1, 2 INVx3, 2 AND2x2, 1 SDFHx4, 1 AND2x6, 1 AO22x1, 1 AO221x2, 1 XOR2x2, 1 OA222x2, 1 NOR2x1, 1 INVx1, 1 NAND2x1, 1 AOI21x1, 1 MAJx2, 1 OAI21x1, 1 AO32x1, 1 XNOR2x1
       31.0      293.5       251.8    797.3      21  g_corr[0].u_correlator.term_q[4]$_DFF_P_ -> g_corr[0].u_correlator.qq_low[14]$_DFF_P_/D
             cells: 11 FAx1, 5 INVx1, 1 SDFHx1, 1 OA33x2, 1 AO222x2, 1 NAND2x1, 1 MAJx2
       31.3      295.3       254.0    798.7      20  g_corr[2].u_correlator.error_q[1]$_DFF_P_ -> g_corr[2].u_correlator.qq_low[15]$_DFF_P_/D
             cells: 6 FAx1, 6 MAJx2, 2 INVx1, 1 SDFHx1, 1 INVx4, 1 OA222x2, 1 OR2x2, 1 NAND2x1, 1 XOR2x2
       32.1      293.5       251.8    797.0      21  g_corr[0].u_correlator.term_q[4]$_DFF_P_ -> g_corr[0].u_correlator.qq_low[15]$_DFF_P_/D
             cells: 11 FAx1, 4 INVx1, 1 SDFHx1, 1 OA33x2, 1 AO222x2, 1 NAND2x1, 1 MAJx2, 1 XNOR2x2
       32.2      296.4       252.9    795.7      21  g_corr[3].u_correlator.term_q[4]$_DFF_P_ -> g_corr[3].u_correlator.iq_low[15]$_DFF_P_/D
             cells: 11 FAx1, 3 MAJx2, 2 OR2x2, 1 SDFHx1, 1 AO21x1, 1 AO21x2, 1 INVx1, 1 XOR2x2

   hold at FF, clk, register to register, 5 worst in the sign-off's report
   slack_ps  launch_ps  capture_ps  data_ps  stages  start -> end
       13.3      162.0       187.4     28.6       1  u_basis.filter_terms[45]$_DFF_P_ -> u_basis.buffer_terms[41]$_DFF_P_/SI
             cells: 1 SDFHx1
       13.4      161.9       187.0     28.5       1  g_corr[2].u_correlator.term_i[6]$_DFF_P_ -> u_align.g_term[3].holding[10]$_DFF_P_/SI
             cells: 1 SDFHx1
       13.4      161.2       186.0     29.7       1  u_basis.power_line[3][25]$_DFF_P_ -> u_basis.power_line[2][25]$_DFF_P_/SI
             cells: 1 SDFHx1
       13.5      161.9       187.2     30.7       1  u_error.iq_high[2][2]$_DFF_P_ -> u_error.error_q[2][3]$_DFF_P_/SI
             cells: 1 SDFHx1
       13.5      164.1       189.7     29.7       1  u_cdc.taps[7]$_SDFFE_PP0P_ -> u_cdc.taps[6]$_SDFFE_PP0P_/SI
             cells: 1 SDFHx1

Each of the worst setup paths carries about 795 ps of data through 20 to 26
cells, most of them full adders: a basis term's product behind the lag
registers, or a correlator's partial products. With the 5% derates their
launch clock arrives 41 to 44 ps after their capture clock, and the timer
credits back 23 to 31 ps of that as reconvergence pessimism on the shared
part of the tree, so the clock costs these paths 11 to 19 ps. The data path
sets the clock. The five worst hold paths are hops of the scan chains (QN to
SI), repaired to the 12 ps margin, and the functional D pins hold more.

Scan timing
-----------

From ``make report_scan_timing`` in this run, on the sign-off's parasitics:

.. code-block:: text

   Cut: 1 hold-only false paths from ring_clk, naming 243 pins
   Endpoints: 243 named pins reached by ring_clk, 243 proven, 0 named pins reached by no ring_clk path, hold from ring_clk still timed at 0
   Proof: the pin is the D pin of a cell whose Liberty next_state follows SI alone when SE is 1, and the timer holds SE at 1
   setup into scan_lockup_0   u_cdc.capture_word[12]$_SDFFE_PP0P_/QN       ring_clk  scan_lockup_0/D                              ring_clk     4862.9
   setup from scan_lockup_0   scan_lockup_0/Q                              ring_clk  u_capture.sample_write_data[27]$_DFFE_PP_/SI clk          4971.3
   hold  into scan_lockup_0   u_cdc.capture_word[12]$_SDFFE_PP0P_/QN       ring_clk  scan_lockup_0/D                              ring_clk       31.8
   hold  from scan_lockup_0   scan_lockup_0/Q                              ring_clk  u_capture.sample_write_data[27]$_DFFE_PP_/SI clk          4909.7
   mode   port         clock           setup SS  hold FF min delay  earliest  paths crossings
   func   scan_in[0]   ring_clk          1814.4     28.4      0.0     -28.4    2/2         0
   func   scan_in[1]   clk                194.1     38.0      0.0     -38.0    2/2         0
   func   scan_in[2]   clk                228.7     25.6      0.0     -25.6    2/2         0
   func   scan_in[3]   clk                215.5     30.5      0.0     -30.5    2/2         0
   func   scan_in[4]   clk                210.3     32.7      0.0     -32.7    2/2         0
   func   scan_in[5]   clk                184.2     36.6      0.0     -36.6    2/2         0
   func   scan_in[6]   clk                191.7     35.2      0.0     -35.2    2/2         0
   func   scan_in[7]   clk                192.2     32.5      0.0     -32.5    2/2         0
   shift  scan_in[0]   ring_clk          4814.4     28.3      0.0     -28.3    6/6         0
   shift  scan_in[1]   clk               4749.1     38.0      0.0     -38.0    6/6         0
   shift  scan_in[2]   clk               4783.7     25.6      0.0     -25.6    6/6         0
   shift  scan_in[3]   clk               4770.5     30.5      0.0     -30.5    6/6         0
   shift  scan_in[4]   clk               4765.3     32.7      0.0     -32.7    6/6         0
   shift  scan_in[5]   clk               4739.2     36.6      0.0     -36.6    6/6         0
   shift  scan_in[6]   clk               4746.7     35.2      0.0     -35.2    6/6         0
   shift  scan_in[7]   clk               4747.2     32.5      0.0     -32.5    6/6         0
   PASS: hold cut proven at every endpoint, lockup latch paths timed and met, no scan port path crosses clocks

Own scripts
-----------

.. code-block:: text

   PASS: SLVT share 12.85% is within 35%
   PASS: clk skew at the port registers 6.6 ps at SS      (8.8 TT, 9.9 FF)
   PASS: ring_clk skew at the port registers 1.5 ps at SS  (1.5 TT, 1.6 FF)
   PASS: every loop meets setup SS and hold FF with no exception, 320 of 320 endpoints
   PASS: Scan timing, func FF, func SS, shift FF, shift SS, 0 failed
   PASS                                (worst paths, 5 setup and 5 hold)
   PASS: latency_cycles 8 in every run, bound 10
   PASS: samples_per_cycle 1.0000 in test=workload, at least 1.0
   PASS: utilization 55.56% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   PASS: aspect ratio 1.592 (core width over height), target 1.6 +- 0.03
   SCAN SHIFT PASS: 8 chains, clk 0 ps behind ring_clk
   SCAN SHIFT PASS: 8 chains, clk 400 ps behind ring_clk
   FOUR-STATE PASS                     (RTL and synthesized netlist)
   RING PAIR PASS                      (RTL and synthesized netlist)
   PORT RESET PASS                     (three reset runs, RTL)
   CORRELATOR PASS

The port clock report's "skew" is the spread from the earliest to the latest
port register, which it holds to 30 ps, a stricter test than the
specification's distance from the mean. Its column ``off mean`` gives 3.4 ps
(clk) and 0.8 ps (ring_clk) at SS, and the sign-off's clock check gives 3.5,
4.5 and 5.0 ps for clk at SS, TT and FF.

Hand-off
--------

``make handoff`` took 8 minutes 3 seconds and every read-back passed. The read-back
of the shipped netlist, SPEF and constraints beside the sign-off's figures
(``work/readback_summary.txt``):

.. code-block:: text

   Hand-off read-back against sign-off run build/signoff/full (verdict PASS, report.json of 2026-12-20T10:37 UTC)
   Layout: build/flow/results/final/ballarat_dpd.def, sha256 b2efef31643e8f67, the one that the run read

   Worst slack in ps. Difference: read-back less sign-off.
                   setup                            hold
   mode   corner  read-back   sign-off difference  read-back   sign-off difference
   func   SS          +25.7      +25.7       +0.0      +29.8      +29.8       +0.0
   func   FF         +165.1     +165.9       -0.8      +13.3      +13.3       +0.0
   shift  SS        +4726.3    +4725.9       +0.4      +29.8      +29.8       +0.0
   shift  FF        +4843.9    +4843.1       +0.8      +13.3      +13.3       +0.0

   The read-back differs from the sign-off by more than 0.5 ps in 2 figures:
     setup func at FF, +165.1 ps read back (worst at y_out_data[22]) against +165.9 ps signed off
     setup shift at FF, +4843.9 ps read back (worst at u_error.observation_valid$_SDFF_PP0_/D) against +4843.1 ps signed off


The accumulator loop report of the same ``make handoff`` passed, 320 of 320
endpoints with no exception, setup +116.8 ps at SS and hold +41.3 ps at FF.
Its short copy, ``ballarat_dpd_accumulator_loops.txt`` beside this record,
names checkout 8a450ec, which differs from 8066b4b only in the rule that
writes that copy: the rule named the checkout after it had begun to write the
file, so the first copy read "8066b4b-dirty".

The 0.8 ps of setup at FF come from the port delays' reference register. The
shipped constraints name the register that the write-back picked on the SS
wires, while the sign-off picks the register nearest the mean at each corner
(``g_corr[3].u_correlator.qq_low[10]`` at FF for ``y_out_data[22]``). Hold
agrees at both corners in both modes.

New checks seen failing
-----------------------

Each new check was run once on a bad input before this run:

- ``make scan_shift`` on copies of the stitched netlist with ``scan_lockup_0``
  replaced by a buffer, or by a latch open while ``ring_clk`` is high: the run
  with ``clk`` 400 ps late failed ("chain 0: 155 of 300 bits differ at length
  911; the output fits length 910"), the in-phase run passed. With one scan
  cell's ``SE`` tied low both runs failed.
- ``make report_scan_timing`` with a copy of the shift constraints without the
  case analysis on ``scan_en``: "FAIL: Scan timing, shift FF, 243 failed",
  each cut pin with ``SE`` not held at 1.
- ``make handoff`` with a sign-off run whose layout hash was changed: it
  stopped before any view was made ("sign-off run ... read another layout").
- ``make report_worst_paths`` on a copy of the sign-off's setup report cut
  short: it stopped on the path that had no endpoint, group or slack.

What is left
------------

- SRAM timing, power and drop rest on the SRAM's typical-only view and the
  specification's 4 mW estimate, and one RC model serves SS and FF.
- Three mutants survive the top-level testbench, as in the earlier runs.
- The scan test shifts only, and equivalence covers the functional mode.
- The read-back of the shipped constraints at FF differs from the sign-off
  by up to 0.8 ps of setup, as above.
- ``make ci`` ran in a fresh clone of commit 8066b4b with an empty home
  folder, beside this run, and passed its 13 steps in 8 minutes 38 seconds,
  the bench at K = 2, 3 and 4 among them.
