Release sign-off of commit 9ddc2f8 (release 1.2)
================================================

Release 1.1 (commit 8066b4b) timed the scan shift alone: it held ``scan_en``
high by case analysis and cut hold from ``ring_clk`` into 243 D pins of the
DSP-side receivers, which is true only while shifting, so the capture cycle
and ``scan_en``'s tree went unsigned. Its hand-off shipped views whatever the
sign-off's verdict and constraints, and some figures in its documents had no
run behind them. Release 1.2 fixes the test mode, the layout, the hand-off and
the documents (design review, rows R23 to R25). The RTL, the outline, the pins
and the SRAM placement did not change.

``make signoff`` ran in a fresh checkout of commit 9ddc2f8 inside the
project's folder, so that the locked limits stood beside it, with an empty
build folder and without ``--record``, so that ``lock``, ``goals`` and
``record`` were judged. It rebuilt synthesis and the whole layout, ran the
sign-off command and every script of the project, and took 41 minutes 45 seconds. Then
``signoff run signoff/ballarat_dpd.toml --release`` (its own ``--out``) and
``make handoff`` ran on the same build.

.. image:: 2026-12-20-release-1.2.png

Cause and fix
-------------

In capture the tester pulses ``clk`` and ``ring_clk`` together. Release 1.1's
``ring_clk`` tree reached its 534 registers about 140 ps before the ``clk``
tree reached its own at SS, so a ring register could change before a
DSP-side receiver had held its old value. Without the hold cut, the scan
timing report of this release on the 1.1 layout and parasitics, with the new
test mode constraints, gave hold misses at 213 of the 243 receivers at SS
(worst -77.6 ps) and 230 at FF (worst -78.1 ps), at
``u_cdc.u_request_sync.stage1`` from ``u_cdc.request_toggle``.

The fix is at the cause. After the tree is built, the layout puts BUFx4
buffers between the ``ring_clk`` port and the root of its tree while the
larger offset of the two trees' mean arrivals, as a share of the ``clk``
tree's mean at each corner, falls. The tree stage added eight buffers on
estimated wires. The ECO set the count again on the extracted wires, because
the estimate put the ``clk`` tree about 35 ps later than it was once routed:

.. code-block:: text

   5_4_eco: mean arrival of ring_clk less that of clk over every register of each, and its share of clk's mean
   Ring clock before: 8 buffers, slow +44.8 ps (+16.5%), fast +11.9 ps (+6.9%)
   Ring clock with 7 buffers: slow +20.8 ps (+7.7%), fast -2.1 ps (-1.2%)
   Ring clock after: 7 buffers of BUFx4_ASAP7_75t_L, slow +20.8 ps (+7.7%), fast -2.1 ps (-1.2%)

A first trial chose the count by the offset in ps alone and settled on six
buffers (-3.3 ps at SS, -16.1 ps at FF). The test mode's hold repair then
padded 46 endpoints with 780 buffers, most of them at the receivers of ring
data at FF. Weighing each corner's offset against its own tree delay chose
seven buffers and left 10 endpoints under the 12 ps margin. A second trial
repaired them at the 12 ps margin, which also padded endpoints that the
functional pass had padded already (754 buffers). The ECO now puts the margin
into the test mode's hold uncertainty and repairs at a margin just under 0,
which keeps that padding out: 89 buffers.

The test mode constraints time ``scan_en`` as an input with 5 ns outside the
block, both clocks in phase, no hold cut, and two periods from ``scan_en`` to
``scan_out`` through the output gates, which the scan shift test asserts. The
first full sign-off (with ``--record``) failed ``crossings`` on the two resets
in the test mode, which ``scan_en`` had hidden in shift, so a reset
``[[crossing]]`` entry of the test mode was added. The release checkout
before this one (commit 19a5697) gave SIGNOFF PASS, also with ``--release``,
but the accumulator loop report stopped on the empty net of an adder's unused
carry output among the loop's pins (``get_property NULL is not an object``),
so the report was mended (commit 76e8ccd) and the release was built again from
commit 9ddc2f8.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  crossings    10 of 10 items passed, 169 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 639 s
   PASS  drc          3 of 3 items passed, 659 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  exceptions   3 of 3 items passed, 700 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  rtl          7 of 7 items passed, 962 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--release`` on the same build:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    10 of 10 items passed, 178 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  exceptions   3 of 3 items passed, 673 s
   PASS  constrained  19 of 19 items passed, 673 s
   PASS  rtl          7 of 7 items passed, 940 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ballarat_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out. It took
15 minutes 50 seconds, started when the sign-off command of ``make signoff``
had finished and its project scripts still ran.

Before and after
----------------

Both columns are release sign-offs of a clean checkout. Hold buffers are
those of the ECO stage, which repairs at 5 ps, then at 12 ps, and then the
test mode at 12 ps.

=====================================  ===============================================  ============================================
Figure                                 1.1, commit 8066b4b                              1.2, commit 9ddc2f8
=====================================  ===============================================  ============================================
Setup, functional mode                 +25.7 ps SS, +130.4 TT, +165.9 FF                +24.0 ps SS, +131.2 TT, +168.9 FF
Hold, functional mode                  +13.3 ps FF, +20.0 TT, +29.8 SS                  +13.4 ps FF, +20.2 TT, +30.4 SS
Setup, test mode                       +4.73 ns SS, +4.84 FF (shift only)               +4.38 ns SS, +4.63 FF (``scan_en`` to a
                                                                                        clock gate's test enable)
Hold, test mode                        +13.3 ps FF, +29.8 SS (shift only)               +13.4 ps FF, +19.4 TT, +23.5 SS
Hold at the 243 receivers, test mode   cut; -78.1 ps FF, -77.6 SS without the cut        +15.0 ps FF, +81.4 SS, no cut
                                       (scan timing report on the 1.1 layout)
Hold at the 211 ring-side receivers    +107.4 ps FF, +171.1 SS (same report)            +17.0 ps FF, +23.5 SS
``ring_clk`` mean less ``clk`` mean    -138.9 ps SS, -98.0 FF (same report)             +19.0 ps SS, -3.8 FF (scan timing report)
``scan_en`` latest arrival at SS       not timed (held at 1); 5,813.8 ps, a 518.2 ps    5,740.8 ps, a 444.9 ps tree, setup
                                       tree, on the 1.1 layout                          +4,379.0 ps SS, hold +34.3 ps FF
Exceptions (sign-off count)            11, over 1,161 endpoints                         11, over 934 endpoints
Test mode exceptions                   reset bound and cut, the hold cut into 243 pins  reset bound and cut, multicycle path
                                                                                        ``scan_en`` to ``scan_out`` (8 ports)
Hold buffers of the ECO stage          264 and 1,201                                    249, 1,140 and 89
``ring_clk`` root delay                none                                             7 BUFx4, 0.7 um\ :sup:`2`
Cells placed                           55,337                                           55,377
Cell area                              8,042 um\ :sup:`2`                               8,047 um\ :sup:`2`
SLVT share                             12.85%                                           10.77%
Wire length                            310,820 um                                       309,394 um
Power on test=workload at TT           74.15 mW                                         73.92 mW
Static drop                            0.52% VDD, 0.50% VSS                             0.52% VDD, 0.50% VSS
Port register skew from the mean       5.0 ps (clk, FF)                                 4.9 ps (clk, FF) functional, 8.6 ps test
Scan inputs, hold at FF, read-back     +25.1 ps                                         +23.7 ps (``scan_in[0]``)
Model minimum period of ``clk`` at SS  863.4 ps                                         865.1 ps
=====================================  ===============================================  ============================================

The figures of the 1.1 layout under the new test mode constraints come from
the scan timing report of this release, run on release 1.1's layout and
sign-off parasitics. The SLVT share fell because the layout's repairs after the
clock tree differ, not by a setting.

Items closed
------------

=====  ===========================================================  ======================================================
Item   Change                                                       Closed by
=====  ===========================================================  ======================================================
R23    test mode times shift and capture: ``scan_en`` timed, both   this run: test mode signed off with no hold cut;
       clocks in phase, no hold cut; ``ring_clk`` tree delayed to   ``make report_scan_timing`` passed, receivers and
       the ``clk`` tree's arrival; the ECO repairs hold in the      ``scan_en`` timed and met; scan shift test passed with
       test mode too                                                its pause at ``scan_en`` low
R24    the hand-off stops unless the sign-off passed on the same    this run's ``make handoff``, and the stops below
       layout and constraints, and fails on an unlisted read-back
       difference
R25    figures tied to runs, one definition of the earliest scan    documents of commit 9ddc2f8 and later
       input arrival, the port budgets' reference described as the
       sign-off computes it, both modes written with the kit's
       views
=====  ===========================================================  ======================================================

Worst paths
-----------

``make report_worst_paths`` took these from the sign-off's own
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``.

.. code-block:: text

   setup at SS, clk, register to register, 5 worst in the sign-off's report
   slack_ps  launch_ps  capture_ps  data_ps  stages  start -> end
       24.0      295.6       253.5    804.2      22  g_corr[2].u_correlator.term_q[7]$_DFF_P_ -> g_corr[2].u_correlator.iq_high[14]$_DFF_P_/D
             cells: 10 FAx1, 4 INVx1, 2 MAJx2, 1 SDFHx2, 1 XNOR2x2, 1 OR2x2, 1 AO222x2, 1 NOR2x1, 1 AND2x2
       24.0      293.9       256.1    801.2      21  u_basis.filter_terms[76]$_DFF_P_ -> u_filter.qq_low[3][18]$_DFF_P_/D
             cells: 7 FAx1, 6 MAJx2, 2 AOI21x1, 1 SDFHx1, 1 INVx2, 1 BUFx2, 1 AO32x1, 1 AND2x2, 1 XOR2x2
       24.3      293.9       255.8    799.6      25  u_cdc.lags[12]$_SDFFE_PP0P_ -> u_basis.g_term[3].part_q[0][25]$_DFF_P_/D
             cells: 8 FAx1, 2 AO22x1, 2 INVx1, 2 AND3x1, 1 SDFHx4, 1 INVx4, 1 AND2x6, 1 OR2x2, 1 INVx2, 1 BUFx3, 1 AO32x1, 1 AND2x2, 1 AOI221x1, 1 OA21x2, 1 XOR2x1
       25.3      297.1       253.9    802.4      22  u_basis.filter_terms[50]$_DFF_P_ -> u_filter.qq_low[2][19]$_DFF_P_/D
             cells: 10 FAx1, 6 MAJx2, 1 SDFHx2, 1 INVx4, 1 AND2x2, 1 NAND2x1, 1 INVx2, 1 AOI21x1
       25.5      299.5       253.2    807.9      24  u_basis.filter_terms[56]$_DFF_P_ -> u_filter.iq_high[2][18]$_DFF_P_/D
             cells: 10 FAx1, 4 INVx1, 3 MAJx2, 3 AOI21x1, 1 SDFHx1, 1 INVx3, 1 AND4x1, 1 XNOR2x2

   hold at FF, clk, register to register, 5 worst in the sign-off's report
   slack_ps  launch_ps  capture_ps  data_ps  stages  start -> end
       13.4      160.5       185.3     26.1       1  u_cdc.lags[12]$_SDFFE_PP0P_ -> u_cdc.lags[13]$_SDFFE_PP0P_/SI
             cells: 1 SDFHx4
       13.5      161.0       188.4     31.4       1  u_align.sample_write_data[31]$_DFFE_PP_ -> u_align.aligned_terms[93]$_DFF_P_/SI
             cells: 1 SDFHx1
       13.6      163.2       188.8     30.0       1  g_corr[3].u_correlator.term_i[1]$_DFF_P_ -> g_corr[3].u_correlator.error_q[1]$_DFF_P_/SI
             cells: 1 SDFHx1
       13.6      159.9       184.1     25.5       1  u_basis.sample_line[0][25]$_DFF_P_ -> u_basis.sample_line[0][27]$_DFF_P_/SI
             cells: 1 SDFHx4
       13.6      160.3       185.1     29.9       1  u_basis.power_line[3][16]$_DFF_P_ -> u_basis.power_line[2][16]$_DFF_P_/SI
             cells: 1 SDFHx1

The worst setup paths carry 800 to 808 ps of data through 21 to 25 cells,
most of them full adders and majority gates, in a correlator's partial
products, the correction filter's products and a basis term's product behind
the lag registers. With the 5% derates their launch clock arrives 38 to 46 ps
after their capture clock. The five worst hold paths are scan hops (QN to SI)
at the 12 ps repair margin.

Scan timing
-----------

From ``make report_scan_timing`` in this run, on the sign-off's parasitics:

.. code-block:: text

   Lockup latch of chain 0 in the shift mode, slack in ps
   check path                 start                                        clock     end                                          clock         slack
   setup into scan_lockup_0   u_cdc.capture_word[12]$_SDFFE_PP0P_/QN       ring_clk  scan_lockup_0/D                              ring_clk     4895.9
   setup from scan_lockup_0   scan_lockup_0/Q                              ring_clk  u_capture.sample_write_data[27]$_DFFE_PP_/SI clk          4770.8
   hold  into scan_lockup_0   u_cdc.capture_word[12]$_SDFFE_PP0P_/QN       ring_clk  scan_lockup_0/D                              ring_clk       31.9
   hold  from scan_lockup_0   scan_lockup_0/Q                              ring_clk  u_capture.sample_write_data[27]$_DFFE_PP_/SI clk          5001.2

   Receivers of ring_clk in clk in the shift mode, in ps. A receiver is the D pin of a clk scan cell that a ring_clk register reaches, and its slack is that of the worst path from there. A mean clock arrival is midway between the early and the late arrival.
   SS: 243 receivers, 33 of them with their worst hold path of all from ring_clk
     Hold: worst 81.4 at u_cdc.capture_read_address[2]$_SDFFE_PP0P_/D from u_ring.capture_address[2]$_SDFFE_PP0P_/QN, clock at 273.3 (early) at launch and 293.9 (late) at capture, 0 receivers under 0 ps
     Setup: worst 9466.4 at u_cdc.u_ring_reset_view.stage1$_DFF_P_/D from u_ring_reset.stage2$_DFF_P_/QN
     Mean clock arrival: 293.8 at the 238 launching ring_clk registers, 274.8 at the 243 receivers
     Other endpoints of these hold paths: 1, worst 5071.2 at u_capture.sample_write_data[27]$_DFFE_PP_/SI
   FF: 243 receivers, 175 of them with their worst hold path of all from ring_clk
     Hold: worst 15.0 at u_cdc.capture_read_address[2]$_SDFFE_PP0P_/D from u_ring.capture_address[2]$_SDFFE_PP0P_/QN, clock at 159.1 (early) at launch and 187.4 (late) at capture, 0 receivers under 0 ps
     Setup: worst 9734.5 at u_cdc.u_ring_reset_view.stage1$_DFF_P_/D from u_ring_reset.stage2$_DFF_P_/QN
     Mean clock arrival: 171.0 at the 238 launching ring_clk registers, 174.8 at the 243 receivers
     Other endpoints of these hold paths: 1, worst 5001.2 at u_capture.sample_write_data[27]$_DFFE_PP_/SI

   Receivers of clk in ring_clk in the shift mode, in ps. A receiver is the D pin of a ring_clk scan cell that a clk register reaches, and its slack is that of the worst path from there. A mean clock arrival is midway between the early and the late arrival.
   SS: 211 receivers, 211 of them with their worst hold path of all from clk
     Hold: worst 23.5 at u_cdc.result_at[27]$_SDFFE_PP0P_/D from u_cdc.result_at_hold[27]$_DFFE_PP_/QN, clock at 253.7 (early) at launch and 312.7 (late) at capture, 0 receivers under 0 ps
     Setup: worst 9457.3 at u_cdc.capture_word[47]$_SDFFE_PP0P_/D from u_cdc.applied$_SDFFE_PP0P_/QN
     Mean clock arrival: 275.2 at the 211 launching clk registers, 293.9 at the 211 receivers
   FF: 211 receivers, 211 of them with their worst hold path of all from clk
     Hold: worst 17.0 at u_cdc.result_at[27]$_SDFFE_PP0P_/D from u_cdc.result_at_hold[27]$_DFFE_PP_/QN, clock at 162.5 (early) at launch and 180.8 (late) at capture, 0 receivers under 0 ps
     Setup: worst 9678.1 at u_cdc.capture_word[47]$_SDFFE_PP0P_/D from u_cdc.applied$_SDFFE_PP0P_/QN
     Mean clock arrival: 175.1 at the 211 launching clk registers, 171.1 at the 211 receivers

   scan_en in the shift mode, in ps. An arrival counts from the clk edge at the clk port and takes in the input delay of scan_en. Tree: the latest arrival less the arrival at the scan_en port. The paths to scan_out pass the output gates and take the multicycle path listed in the session notes.
     group              pins    latest      tree  earliest     setup      hold
   SS: SE pins timed from scan_en 7289, of 7282 scan cells and 7 clock gates
     scan cells         7282    5740.8     444.9     380.9    4439.7      70.7
     clock gates           7    5593.6     297.7     477.1    4379.0     272.4
     scan_out              8    5940.7     644.8     378.8    9328.2     226.9
   FF: SE pins timed from scan_en 7289, of 7282 scan cells and 7 clock gates
     scan cells         7282    5461.0     273.6     236.1    4649.5      34.3
     clock gates           7    5358.1     170.7     293.3    4634.2     154.2
     scan_out              8    5554.3     366.9     229.4    9606.1     122.5
   Worst endpoints:
   SS scan cells: latest at u_capture.sample_write_data[27]$_DFFE_PP_/SE, earliest at u_capture.sample_write_data[60]$_DFFE_PP_/SE, setup at u_capture.sample_write_data[14]$_DFFE_PP_/SE, hold at u_capture.sample_write_data[58]$_DFFE_PP_/SE
   SS clock gates: latest at u_capture.u_clock_gate.u_icg/SE, earliest at g_corr[0].u_correlator.u_clock_gate.u_icg/SE, setup at sram_clock_gate_5/SE, hold at g_corr[0].u_correlator.u_clock_gate.u_icg/SE
   SS scan_out: latest at scan_out[7], earliest at scan_out[0], setup at scan_out[7], hold at scan_out[0]
   FF scan cells: latest at u_capture.sample_write_data[27]$_DFFE_PP_/SE, earliest at u_capture.sample_write_data[60]$_DFFE_PP_/SE, setup at u_capture.sample_write_data[14]$_DFFE_PP_/SE, hold at u_capture.sample_write_data[58]$_DFFE_PP_/SE
   FF clock gates: latest at g_corr[3].u_correlator.u_clock_gate.u_icg/SE, earliest at g_corr[0].u_correlator.u_clock_gate.u_icg/SE, setup at sram_clock_gate_5/SE, hold at g_corr[0].u_correlator.u_clock_gate.u_icg/SE
   FF scan_out: latest at scan_out[7], earliest at scan_out[0], setup at scan_out[7], hold at scan_out[0]

   PASS: lockup latch paths timed and met, receivers between the clocks and scan_en timed and met at every shift corner, no scan port path crosses clocks

Own scripts
-----------

.. code-block:: text

   PASS: SLVT share 10.77% is within 35%
   PASS: clk skew at the port registers 7.7 ps at SS
   PASS: ring_clk skew at the port registers 1.6 ps at SS
   PASS: clk skew at the port registers 7.9 ps at TT
   PASS: ring_clk skew at the port registers 1.5 ps at TT
   PASS: clk skew at the port registers 9.0 ps at FF
   PASS: ring_clk skew at the port registers 1.5 ps at FF
   PASS: Accumulator loops, setup SS and hold FF, 0 failed
   PASS: Scan timing, func FF, func SS, shift FF, shift SS, 0 failed
   PASS: latency_cycles 8 in every run, bound 10
   PASS: samples_per_cycle 1.0000 in test=workload, at least 1.0
   PASS: utilization 55.58% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   PASS: aspect ratio 1.592 (core width over height), target 1.6 +- 0.03
   SCAN SHIFT PASS: 8 chains, clk 0 ps behind ring_clk
   SCAN SHIFT PASS: 8 chains, clk 400 ps behind ring_clk
   CORRELATOR PASS
   FOUR-STATE PASS                     (RTL and synthesized netlist)
   RING PAIR PASS                      (RTL and synthesized netlist)
   PORT RESET PASS                     (three reset runs, RTL)

The port clock report's "skew" is the spread from the earliest to the latest
port register, which it holds to 30 ps. Its column ``off mean``, from the mean
of the port registers alone, gives 4.1 ps (clk) and 0.9 ps (ring_clk) at SS,
and the sign-off's clock check, from the mean of every register of the clock,
gives 4.7, 4.0 and 4.9 ps for clk at SS, TT and FF in the functional mode.

Hand-off
--------

``make handoff`` took 7 minutes 57 seconds, and every read-back passed. The
read-back of the shipped netlist, SPEF and constraints beside the sign-off's
figures (``work/readback_summary.txt``, the causes shortened here):

.. code-block:: text

   Hand-off read-back against sign-off run build/signoff/full (verdict PASS, report.json of 2026-12-20T14:03 UTC)
   Layout: build/flow/results/final/ballarat_dpd.def, sha256 d5370c03104cd326, the one that the run read
   Parasitics: ballarat_dpd_SS.spef and ballarat_dpd_FF.spef, copies of the run's parasitics/SS.spef and FF.spef
   Read-back: ballarat_dpd.v with the shipped SPEF and each mode's shipped constraints, in OpenSTA, one session a mode and corner
   Constraints: constraints/func.sdc, sha256 0151fe70f01f921a, the one that the run read
   Constraints: constraints/shift.sdc, sha256 4c317c5122727905, the one that the run read

   Worst slack in ps, with its endpoint. Difference: read-back less sign-off.
   mode   corner check   read-back   sign-off difference  endpoint
   func   SS     setup       +24.0      +24.0       +0.0  g_corr[2].u_correlator.iq_high[14]$_DFF_P_/D
   func   SS     hold        +30.4      +30.4       +0.0  u_basis.buffer_terms[28]$_DFF_P_/SI
   func   FF     setup      +168.1     +168.9       -0.8  y_out_data[9]
   func   FF     hold        +13.4      +13.4       +0.0  u_cdc.lags[13]$_SDFFE_PP0P_/SI
   shift  SS     setup     +4379.4    +4379.0       +0.4  sram_clock_gate_5/SE
   shift  SS     hold        +23.5      +23.5       +0.0  u_cdc.result_at[27]$_SDFFE_PP0P_/D
   shift  FF     setup     +4635.0    +4634.2       +0.8  sram_clock_gate_5/SE
   shift  FF     hold        +13.4      +13.4       +0.0  u_cdc.lags[13]$_SDFFE_PP0P_/SI

   Differences over 0.5 ps, listed with their causes in flow/handoff_differences.tsv:
     setup func at FF, -0.8 ps at y_out_data[9], within the 1.0 ps listed: the reference register (cause in the list)
     setup shift at FF, +0.8 ps at sram_clock_gate_5/SE, within the 1.0 ps listed: the reference register (cause in the list)

The scan inputs' hold slack at FF, read back, is +23.7 ps at ``scan_in[0]``
and +29.2 to +38.6 ps at the others, in both modes. The timing models give a
minimum period of 865.1 ps for ``clk`` and 1,037.0 ps for ``ring_clk`` at SS.
The accumulator loop report of the same ``make handoff`` passed, 320 of 320
endpoints with no exception, setup +125.4 ps at SS and hold +41.5 ps at FF.
Its short copy, ``ballarat_dpd_accumulator_loops.txt`` beside this record,
was written in the release checkout and names commit 9ddc2f8.

Checks seen failing
-------------------

Each new stop and check was run once on a bad input:

- The hand-off on the build of the ``--record`` run, whose verdict was FAIL
  (on ``crossings``): ``FAIL: sign-off run build/signoff/full has the verdict
  FAIL, not PASS, so its views are not signed off``, before any view.
- The hand-off on release 1.1's build with a copy of its report whose verdict
  was set to FAIL, with ``y_out_data``'s output delay edited from 578 to
  560 ps, with the new test mode constraints against the 1.1 run (``read
  another constraints/shift.sdc``), and with a report that names no hash of
  ``constraints/shift.sdc``: each stopped before any view.
- The read-back summary with a listed difference taken out of
  ``flow/handoff_differences.tsv``, with a listed row that matches no
  difference, with the allowed amount cut below the difference, with another
  endpoint listed, with a doctored read-back figure and with the header line
  removed: each failed. On this layout the list of release 1.1 failed too,
  since its endpoints had moved (``-0.8 ps at y_out_data[9], where line 3
  lists y_out_data[22]``), and was renewed.
- The scan timing report on release 1.1's layout failed on the receivers'
  hold (above). With ``scan_en``'s input delay raised to 9,900 ps it failed on
  setup at 7,282 scan cells and 7 clock gates, with a false path to one ``SE``
  pin it counted 7,288 timed pins of 7,289, without ``scan_en``'s input
  delays it found 14,594 unconstrained paths, and without the multicycle path
  it failed on setup at the eight ``scan_out`` ports.
- The scan shift test with a compare 4 ns after ``scan_en`` rose, and with a
  compare in the same time step, failed its assertion. On a netlist whose
  output gates had ``scan_en`` tied high it failed at every chain while
  ``scan_en`` was low. With one extra clock edge, or one capture pulse, during
  the pause it failed on lost or changed bits.

Not run
-------

The scan shift test simulates shift only, with a pause at ``scan_en`` low. No
capture is simulated, because its expected response would need a pattern
generator, and no ATPG pattern set exists. Equivalence covers the functional
mode (``scan_en`` low). Power, drop and SRAM timing rest on the typical-only
SRAM view and are estimates. The cause of the 0.4 ps read-back difference of
setup at SS in the test mode, within the tolerance, was not traced: the
write-back picks ``u_filter.qq_low[0][5]`` on the SS wires where the
sign-off's session at SS picks ``u_error.error_q[0][9]``.
