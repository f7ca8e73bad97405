First placement of derivative K3
================================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

The derivative K3 is the released block at K = 3 with the saturation status
of ECO 1, as ``make k3_source`` copies it under ``build/k3/source``.
``make LEVEL=ballarat_dpd_k3 final`` synthesized it at 889 ps and took it
through the floorplan, the grid, taps, scan swap, global placement, the scan
stitch, the spare cells, repair, detailed placement, the clock trees and
global routing to the routed GDS, from commit 58f36ea with 8 threads, in
320 s after synthesis. This record covers the stages through global routing,
and the run record Routing, ECO and GDS of derivative K3 the rest. The placed
DEF has sha256 a882cadce9cd80dc and the globally routed one
5d537d078f8f1a9b. An earlier run of the same flow, and a run from an empty
build folder with the commits that add these records, gave both byte for
byte.

.. image:: 2026-12-21-k3-placement.png
   :width: 100%

The placed design, with the SRAMs named, the pin groups in red and the 368
spare cells in green. The south row holds terms 0 and 1 as a facing pair in
the west and term 2 with the x buffer in the east, and the capture pair
stands on the north edge east of the ring node. The ring group is the green
block below the ring pins.

Outline
-------

The core is derived from this run's netlist by the specification's rule
(section Outline of derivative K3), and fixed for the derivative from here on.

=========================================  ==================
Cells and registers of the netlist          40,606 and 6,164
SRAMs (6 of 16.72 by 42.0 um)              4,213.4 um2
Logic, registers at the scan cell's area   6,202.8 um2
Spare cells (368)                          47.4 um2
Taps (4,338 by the rule's estimate)        126.5 um2
Sum over 0.54                              19,611 um2
Core, 412 rows                             176.31 by 111.24 um
Die, with a 1.08 um margin                 178.47 by 113.40 um
=========================================  ==================

Synthesis counted ``cells 40612 registers 6164 area_um2 9884.7 slvt_cells
5827 slvt_pct 14.3``, the six SRAMs included. The spare cells are 24 ``clk``
groups of 14 cells, which the insertion keeps on a 7 by 4 grid over this
core, and one ring group of 32, as the placed check counts them:

.. code-block:: text

   PASS: spare count: 24 clk groups and 1 ring groups, 368 cells, 47.443 um2
   PASS: spare reach: every point of the standard-cell area within 18.87 um of a clk group, limit 20 um, farthest at (1.08, 112.32)
   PASS: ring group: ring_1 has 6 flip-flops and 21 gates, 0.1 um from the middle of u_ring, needs one with 5 flip-flops and 21 gates within 20 um

Placement
---------

``make LEVEL=ballarat_dpd_k3 check_floorplan`` passed all 39 checks:

.. code-block:: text

   PASS: utilization: 54.64% of the 176.31 x 111.24 um core, target 54 +- 2 points
   PASS: SRAM count: 6 SRAMs, 6 expected
   PASS: facing pairs, south row: channels 18.056, 18.056 um
   PASS: scan chains: 8 chains of 770 to 771 registers, 6164 of 6164 stitched, 54 spare flip-flops apart

=====================================  ==========================
Cells after placement                  42,849 (368 spares), 3,256 taps
Cell area, SRAMs and taps aside        6,408.5 um2
Scan chains                            8, of 770 and 771 registers, one lockup latch
Vt mix (all cells)                     LVT 84.9%, SLVT 11.4%, RVT 3.7%
Vt mix (accumulator loops)             LVT 88.7%, SLVT 11.3%
=====================================  ==========================

Timing
------

Worst slack by class in ps, at SS for setup and FF for hold, from the flow's
reports (``3_place_*`` with ideal clocks, ``5_1_grt_*`` with the built trees
and the global routes' estimated wires). Both carry scan, the clock gates,
5% OCV and the 27 ps setup and 8 ps hold uncertainty.

=================  ===========  =========  ===========  =========
Class              Setup,       Hold,      Setup,       Hold,
                   placement    placement  global       global
                                           route        route
=================  ===========  =========  ===========  =========
Port in            +204.7       -4.6       +176.6       +5.5
Port out           +74.6        +46.5      +64.0        +36.7
Register to        +19.2        +7.8       +14.6        +7.6
register
Into SRAM          +595.2       -13.1      +468.4       +29.8
Out of SRAM        +498.0       +198.9     +572.3       +102.0
Accumulator loops  +113.7       +15.9      +97.1        +13.6
=================  ===========  =========  ===========  =========

The derivative's own worst paths are those of the block's classes. After
placement it is a correlator's product, ``g_corr[2].u_correlator.error_q[3]``
to ``g_corr[2].u_correlator.qi_low[15]`` at +19.2 ps, and at global route the
lag registers of the commit into a basis term's partial products, as in the
block (``u_cdc.lags[2]`` to ``u_basis.g_term[0].part_q[0][27]``, +14.6 ps).
That path takes 812 ps from the register's clock pin to the partial product,
through the lag select and the multiplier's adders, so the smaller design
gives it no margin of its own. The setup slack at SS is positive in every
class at both stages, so the placed timing is within the 44 ps (5% of the
period) that the plan allows before routing, and routing started from there. The hold misses at placement are
283 SRAM inputs and two live input registers (``x_in_data`` into
``u_basis.input_sample``), with ideal clocks, which the SRAM clock leads and
the tree's repair close. At global route the SRAM clocks are 98 to 124 ps
ahead of their driving registers at SS and 56 to 74 ps at FF, against the
45 ps at FF that the SRAM's hold needs, and the port registers of ``clk`` lie
within 4.0 ps of the mean arrival at SS (4.2 ps at FF).

Congestion
----------

Global routing left no overflow. The first routes overflowed 835 tracks on
604 edges, which the router's own iterations cleared:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 835 tracks on 604 gcell edges, 201 edges short of tracks.
   [INFO GRT-9038] Overflow: 18 tracks on 18 gcell edges, 0 edges short of tracks.
   Total          2460476        441521           17.94%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (57.0, 68.4) (59.3, 70.7) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

The routes use 17.9% of the tracks, against 19.1% in the block, with
334,747 um of wire. The tightest area holds cells of the update unit and
the correlators, above term 0's SRAM and away from the SRAM channels.

Spare cells
-----------

The same flow without the spare cells (``DPD_SPARES`` unset, before they
were hooked in) gave the figures below. The spares add 0.25 points of
utilization and change the worst slack by a few ps either way, within what a
new placement moves.

==============================  ==============  ===========
Figure                          Without spares  With spares
==============================  ==============  ===========
Utilization after placement     54.39%          54.64%
Setup at placement              +20.7           +19.2
Setup at global route           +11.3           +14.6
Hold at global route            +7.6            +5.5
Overflow after global route     0               0
Routing, setup and hold after   +21.6, +12.9    +26.2, +12.7
the ECO stage
==============================  ==============  ===========

What is not checked here
------------------------

- Slack rests on estimated wires, and the SRAM figures on its typical-only
  view with a 10% derate, so they are estimates until the sign-off times the
  extracted layout.
- The run record Routing, ECO and GDS of derivative K3 gives the routed
  layout. No sign-off run of the derivative has been made.
