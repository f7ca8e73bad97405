Spare cells on the block's layout (trial)
=========================================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

Derivative K3 carries spare cells so that later fixes can be made in metal
only. Before its own layout existed, the insertion and its checks were tried
on the 1.125 GHz grade of the block: ``make spares_trial`` runs the grade's
flow with ``DPD_SPARES=1`` in ``build/spares_trial`` from the same
synthesized netlist, so that ``flow/spare_cells.tcl`` runs on the block's
own database right after the scan stitch. The block's build and flow were
left as they are. This trial is not part of any release, and no sign-off
beyond the early run below was made on it.

.. image:: 2026-12-21-spares-trial.png

The picture (``flow/picture_placement.py --mark-spares`` on the trial's
placed DEF) marks the spare groups in green.

Runs
----

With 4 layout threads, on one netlist, beside other work, first on commit
c0e221d with the spare scripts added:

- ``make place`` (synthesis included) and then ``make final`` for the block,
  1 min 22 s and 4 min 23 s; ``make check_release_def`` then gave the released
  sha256 07e5f0e9... for this build too.
- ``make spares_trial`` (floorplan, placement with spares, the floorplan
  check, the clock tree and the spare check of the clock tree DEF), 2 min 24 s
  once the floorplan was built.
- ``make BUILD_DIR=build/spares_trial NETLIST=build/synth/ballarat_dpd.v
  DPD_SPARES=1 final``, 5 min 51 s, then ``make check_spares
  BUILD_DIR=build/spares_trial STAGE=...`` on ``5_route``, ``5_4_eco`` and
  ``6_final``.
- ``signoff run signoff/ballarat_dpd.toml --early`` on each placed DEF,
  about 2.5 min each.

The spare scripts were then moved onto commit 8c47b68, where the level
machinery calls the insertion from ``flow/global_place.tcl``. A clean ``make
spares_trial`` there (2 min 53 s) gave the same placed and clock tree DEFs,
byte for byte, and its floorplan check passed all 40 items.

What was inserted
-----------------

The script laid a 7 by 5 grid over the 193.48 by 121.50 um core, moved the
points that fell into an SRAM halo or channel to the nearest free rows, and
dropped four under the south SRAM row and one inside the capture pair:

.. code-block:: text

   Spare cells: 30 clk groups on a 7 x 5 grid of 27.64 x 24.30 um, worst distance 18.62 um, and a ring group by 315 cells of u_ring
   spare_clk_1 at 13.122 12.960 um: 12 cells and 2 tie cells, 1.7933 um2
   spare_ring_1 at 106.218 102.060 um: 27 cells and 5 tie cells, 4.4032 um2

=======  ======  =====  =========  ========================================================================
Domain   Groups  Cells  Area um2   Masters
=======  ======  =====  =========  ========================================================================
clk      30      420    53.800     per group: 2 SDFHx1, 2 NAND2x1, 2 NOR2x1, INVx1, INVx2, BUFx2, XOR2x2,
                                   AOI22x1, OAI22x1 and 2 TIELOx1, all LVT
ring     1       32     4.403      6 SDFHx1, 4 NAND2x1, 4 NOR2x1, 3 INVx1, 2 INVx2, 2 BUFx2, 2 XOR2x2,
                                   2 AOI22x1, 2 OAI22x1 and 5 TIELOx1, all RVT
=======  ======  =====  =========  ========================================================================

The floorplan and scan check of the placed DEF (``--spares``) passed every
item. Its spare lines:

.. code-block:: text

   PASS: scan chains: 8 chains of 910 to 911 registers, 7282 of 7282 stitched, 66 spare flip-flops apart
   PASS: spare count: 30 clk groups and 1 ring groups, 452 cells, 58.203 um2
   PASS: spare placement: 452 spare cells fixed on their rows' sites, apart from other cells and outside the SRAM halos and channels
   PASS: spare reach: every point of the standard-cell area within 18.71 um of a clk group, limit 20 um, farthest at (166.54, 25.38)
   PASS: spare ties: 871 inputs on 65 tie nets, every output open
   PASS: spares outside the chains: 66 spare flip-flops with scan input and enable tied low and nothing on their outputs
   PASS: spare clocks: 66 spare flip-flops on their own clock, ungated
   PASS: ring group: ring_1 has 6 flip-flops and 21 gates, 0.1 um from the middle of u_ring, needs one with 5 flip-flops and 21 gates within 20 um

The spare check after the clock tree gave the same three lines on
``4_cts``, ``5_route``, ``5_4_eco`` and ``6_final``:

.. code-block:: text

   PASS: spares kept: 452 spare cells with their masters and places, fixed
   PASS: spare connections: every tie net and open output as placed
   PASS: spare clock leaves: 66 spare flip-flops on 32 ungated leaf buffers of their own clocks

The tree builder took the spare flip-flops as sinks: 6,808 registers on
``clk`` against 6,748 and 540 on ``ring_clk`` against 534. The resizer
warns at each call that it leaves the 65 spare tie nets as they are
(``RSZ-9918``, the tie nets being kept from repair). The early sign-off
passed lock, placement, sdc, constrained and exceptions on both placed DEFs
with the same figures (37,479 timed endpoints, 11 exceptions over 934
endpoints), so the spares add no unconstrained endpoint.

Block and trial
---------------

Same netlist and scripts, from each run's own reports (estimated parasitics
up to the clock tree, the ECO stage's extracted ones after it):

======================================  ================  ================
Figure                                  Block             With spares
======================================  ================  ================
Placed utilization (floorplan check)    54.62%            54.83%
Clock tree skew, ``clk`` at SS          6.9 ps            8.2 ps
Ring clock delay buffers                9                 8
Setup at the clock tree, worst          +18.2 ps          +17.8 ps
Hold at the clock tree, worst           +8.0 ps           +8.0 ps
ECO setup at SS, register to register   +26.9 ps          +22.4 ps
ECO setup at SS, east outputs           +59.8 ps          +70.7 ps
ECO hold at FF, register to register    +12.7 ps          +12.7 ps
Test mode setup at SS, inputs           +4,024 ps         +3,382 ps
Instances, no taps or fill              53,980            54,835 (452 spare)
Their area, SRAMs apart                 7,939.8 um2       8,029.1 um2 (58.2 spare)
Routing violations                      0                 0
======================================  ================  ================

Apart from the spares the trial has 145 more buffers and 191 more inverters.
The inputs' test-mode setup is ``scan_en`` to a scan enable in both: its
buffer tree, built by repair, came out 20 stages deep in the trial against
11, which the moved placement explains, not the spares, whose scan enables
are tied low. Both are far inside the 10 ns test period.

Derivative K3 with its spares
-----------------------------

The derivative's own runs are recorded in `K3 first placement
<2026-12-21-k3-placement.rst>`_ and `K3 routing <2026-12-21-k3-route.rst>`_.
In this build, at 4 layout threads, ``make LEVEL=ballarat_dpd_k3
DPD_SPARES=1`` to the final stage gave the same final DEF (sha256
6b4abbbd2a869ccf), with 24 clk groups and the ring group, 368 cells and
47.443 um2, and every spare check passed. On that layout these passed as
well, so the spares need no entry in the derivative's configuration:

- ``make LEVEL=ballarat_dpd_k3 equivalence``: ``Verdict: EQUIVALENT``, 16 s.
- ``signoff run signoff/ballarat_dpd_k3.toml --early`` on the placed DEF:
  lock, placement, sdc, constrained and exceptions, 31,764 timed endpoints.
- ``signoff run signoff/ballarat_dpd_k3.toml --only structure,placement``
  and ``--only electrical,equiv`` on the final layout, each with its own
  ``--out``: all four passed (``note: neither Liberty nor the SDC limits
  fanout``).

Not run or not checked
----------------------

The trial ran no full sign-off, no equivalence of its netlists and no scan
shift simulation, and the derivative's run above none of the sign-off's
timing, power, routing or bench checks. The derivative's figures at its own
8 threads come from its own runs.
