Sign-off of derivative K3
=========================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

The derivative K3 (``ballarat_dpd_k3``) was built and signed off from a clean
checkout of commit e353a9a with the locked files beside it: ``make
LEVEL=ballarat_dpd_k3 signoff SIGNOFF_ARGS="--record -j 7"``, layout at 8
threads, 2,677 s in all, beside ECO 1's sign-off on the same machine. The
final DEF has sha256 6b4abbbd2a869ccf, that of the flow runs of the records
First placement of derivative K3 and Routing, ECO and GDS of derivative K3.
A trial of the same command at commit 5f18e1c, before the saturation test's
second readback and the scan timing report's spare rule, failed ``faults``
(6 of 7), ``record`` (no row yet) and the project's scan timing report, whose
``scan_en`` count took in the 54 spare flip-flops. Both causes are fixed in
e353a9a (run record Saturation faults at K = 3, and the spare case of
``tests/scan``).

.. image:: 2026-12-21-k3-signoff.png
   :width: 100%

The final placement, 178.47 by 113.40 um, with the six SRAMs, the pin groups
and the 368 spare cells in green (``flow/picture_placement.py
--mark-spares``): 24 ``clk`` groups on the grid and the ring group below the
ring pins.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 65 s
   SIGNOFF PASS ballarat_dpd_k3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: the sign-off exited with 0
   k3 scripts on the sources: every script passed
   k3 scripts on the netlist: every script passed
   k3 scripts on the layout: every script passed

The configuration lists nothing for the spare cells, and ``structure``,
``equiv``, ``lvs`` and ``drc`` passed with them in place. ``runs/signoff.csv``
holds the run's figures for ``ballarat_dpd_k3``.

Worst paths
-----------

.. code-block:: text

   setup/func/SS | 0.027353 ns (at least 0), g_corr[1].u_correlator.term_q[9]$_DFF_P_/QN to g_corr[1].u_correlator.qq_high[14]$_DFF_P_/D
   output_setup/func/SS | 0.098335 ns (at least 0), u_filter.y_out_data[26]$_SDFF_PP0_/QN to y_out_data[26]
   hold/func/FF | 0.01268 ns (at least 0), u_basis.sample_line[0][2]$_DFF_P_/QN to u_basis.sample_line[1][3]$_DFF_P_/SI
   setup/shift/SS | 4.0458 ns (at least 0), scan_en to u_error.qi_high[3][17]$_DFF_P_/SE
   hold/shift/FF | 0.01268 ns (at least 0), u_basis.sample_line[0][2]$_DFF_P_/QN to u_basis.sample_line[1][3]$_DFF_P_/SI

The worst setup path is a correlator's product, 27.4 ps, with the block's
class (lag registers into a basis product) next at 31.0 ps
(``build/k3/reports/worst_paths.txt``). The derivative's setup was closed on
its own layout, as the plan asks, and not taken from the block.

Against ECO 1
-------------

ECO 1's column is its sign-off of commit 725db46 (run record Release 1.6,
first part); the derivative's is this run. Hold buffers are the cells named
``hold*`` in the final DEF. The receivers between the clocks are the scan
timing report's, in the test mode, beyond the 20 ps budget between the test
clock pins.

=======================================  ========================  ========================
Figure                                   ECO 1 (K = 4)             Derivative K3
=======================================  ========================  ========================
SRAMs                                    7                         6
Cells after layout                       54,097                    44,052 (368 spares)
Cell area, SRAMs and taps aside          7,958 um2                 6,546 um2
Die                                      24,193 um2                20,238 um2
Utilization placed / routed              54.62% / 55.21%           54.64% / 55.35%
Setup at SS, functional / test           +26.9 / +4,023.9 ps       +27.4 / +4,045.8 ps
Hold at FF, functional / test            +12.7 / +12.7 ps          +12.7 / +12.7 ps
East outputs at SS                       +80.3 ps                  +98.3 ps
Ring-side receivers, hold SS / FF        +89.8 / +14.5 ps          +88.9 / +16.2 ps
DSP-side receivers, hold SS / FF         +42.9 / +17.9 ps          +43.4 / +15.0 ps
Hold buffers                             1,350                     1,051
SLVT share                               11.16%                    13.19%
Power                                    73.80 mW                  61.56 mW
Static drop VDD / VSS                    0.52% / 0.61%             0.50% / 0.46%
Spare cells, clk / ring                  none                      336 in 24 groups / 32 in one group
Accumulator loops                        320 of 320                240 of 240
=======================================  ========================  ========================

Spare cells
-----------

.. code-block:: text

   PASS: spare count: 24 clk groups and 1 ring groups, 368 cells, 47.443 um2
   PASS: spare reach: every point of the standard-cell area within 18.87 um of a clk group, limit 20 um, farthest at (1.08, 112.32)
   PASS: spare ties: 709 inputs on 53 tie nets, every output open
   PASS: spares outside the chains: 54 spare flip-flops with scan input and enable tied low and nothing on their outputs
   PASS: scan chains: 8 chains of 770 to 771 registers, 6164 of 6164 stitched, 54 spare flip-flops apart
   PASS: ring group: ring_1 has 6 flip-flops and 21 gates, 0.1 um from the middle of u_ring, needs one with 5 flip-flops and 21 gates within 20 um
   PASS: spare clock leaves: 54 spare flip-flops on 28 ungated leaf buffers of their own clocks

The project's scripts
---------------------

.. code-block:: text

   PASS: SLVT share 13.19% is within 35%
   PASS: clk skew at the port registers 5.0 ps at SS
   PASS: every loop meets setup SS and hold FF with no exception, 240 of 240 endpoints
   PASS: utilization 55.35% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   PASS: aspect ratio 1.585 (core width over height), target 1.6 +- 0.03
   PASS: latency_cycles 8 in every run, bound 10
   PASS: samples_per_cycle 1.0000 in test=workload, at least 1.0
   scan shift: every run passed, clk lags 0 400 ps
   RING PAIR PASS
   PORT RESET PASS
   CORRELATOR PASS
   ACCUMULATOR RESET PASS: every run, 177 first products after a DSP reset

Release bars
------------

``signoff run signoff/ballarat_dpd_k3.toml --release -j 7 --out
build/k3/signoff/release`` on the same layout, with the checkout at commit
64c1660 and the run's figures in ``runs/signoff.csv``, took 983 s:

.. code-block:: text

   SIGNOFF PASS ballarat_dpd_k3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Hand-off
--------

``make LEVEL=ballarat_dpd_k3 handoff`` from the same build, with the checkout
brought to commit 64c1660, which holds the model read-back's fix of commit
66d47a5, stopped first on the missing ``flow/handoff_differences_k3.tsv``. With that list
added, empty like the 1.25 GHz grade's, it passed in 151 s and shipped
``ballarat_dpd_k3.gds``, ``.lef`` (``MACRO ballarat_dpd_k3``, ``SIZE 178.47 BY
113.4``), ``.v``, ``_SS.lib`` and ``_FF.lib`` (cell ``ballarat_dpd_k3``),
``_SS.spef``, ``_FF.spef``, ``_func.sdc``, ``_shift.sdc`` and the loop report:

.. code-block:: text

   func   SS     setup       +27.4      +27.4       +0.0  g_corr[1].u_correlator.qq_high[14]$_DFF_P_/D
   func   FF     hold        +12.7      +12.7       +0.0  u_basis.sample_line[1][3]$_DFF_P_/SI
   shift  SS     setup     +4045.6    +4045.8       -0.2  u_error.qi_high[3][17]$_DFF_P_/SE
   Every read-back figure lies within 0.5 ps of the sign-off's.
   Timing models, minimum period in ps: clk 862.8 at SS, ring_clk 879.3 at SS, clk 505.3 at FF, ring_clk 451.2 at FF
   Ballarat-DPD hand-off views from sign-off run build/k3/signoff/full, verdict PASS

Failed or unchecked
-------------------

- The release of every level from one commit is the release 1.6 run, not
  yet made.
- The outline is not yet a locked goal: the sign-off's ``goals`` check held
  the bench's latency and throughput only.
- The runs shared the machine with ECO 1's sign-off and, later, CI, so no time
  is that of a run alone.
- Mutants 24, 93 and 103 survive the sign-off's mutant run (run record
  Derivative K3 bench), and power, drop and SRAM timing are estimates, as for
  the block.
