ECO 1 samplers at their drivers
===============================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

ECO 1 takes the saturation selects of the final addition and its valid bit
into five new flip-flops, ``u_filter.clipped_above[1:0]``,
``u_filter.clipped_below[1:0]`` and ``u_filter.clipped_valid``, which are
meant to sit beside the east output register so that each sampled net gains
one flip-flop input and nothing else. The ECO stage (``flow/eco1_patch.tcl``)
placed every new cell at the mean of the cells it connects to, new cells
included, so a sampler was drawn from its driver towards the flag logic that
it feeds. This trial round places each new register that samples start nets
at the drivers of those nets, keeps new registers off the clock leaves of the
output port registers, and renews the ECO's goals before the signed-off run.

Every round ran ``make eco1`` in one checkout at eight layout threads. The
start database was rebuilt by ``make`` from the released sources, and its
final DEF kept sha256 07e5f0e94a2f24b9, that of release 1.4, through every
round. The first ``make eco1``, at commit da574af, gave the ECO's final DEF
sha256 5f8c2d36817e01fe, that of release 1.5, and its build folder was kept
as the layout before the change. Places, distances and wire come from ``make
eco1_samplers`` (``scripts/report_samplers.py`` on the start and the ECO's
DEF). A place is a cell's centre in um, a distance is Manhattan between
centres, and wire is the routed length of a net's DEF wires. On seven nets
these lengths equal OpenROAD's ``report_wire_length -detailed_route``, and
their sum over every net (322,870.6 um) is the sign-off's ``wire_length_um``.
This round's final DEF has sha256 9f08980bd7a533de, and a second ``make
eco1`` of the ECO stage from the same files gave the same DEF in 327 s. With
the change on top of commit f9090c5, ``make eco1`` rebuilt the block's layout
from its floorplan, its ``check_release_def`` step found release 1.4's DEF
again, and the ECO's final DEF was again 9f08980bd7a533de. The sign-off runs
below are from that tree. The full reports are kept as
`2026-12-21-eco1-samplers-release.txt`_ (release 1.5) and
`2026-12-21-eco1-samplers.txt`_ (this round).

.. _2026-12-21-eco1-samplers-release.txt: 2026-12-21-eco1-samplers-release.txt
.. _2026-12-21-eco1-samplers.txt: 2026-12-21-eco1-samplers.txt

.. image:: 2026-12-21-eco1-samplers.png
   :width: 100%

The ECO's placement after this round (``make build/eco1/eco1.png``), with
the 124 new cells in green and the 33 cells of the output register outlined
in orange. `Release 1.5's placement <2026-12-21-eco1-samplers-release.png>`_
is drawn the same way.

Where the samplers were
-----------------------

The output register (``u_filter.y_out_data[31:0]`` and ``y_out_valid``) is a
start cell group west of the die's middle, with centres from (51.5, 67.6) to
(73.0, 98.4) um, and it is over 120 um from the ``y_out`` pins on the east
edge (x = 195.6 um). In release 1.5 every output sampler was already within
10 um of one of its bits. Two were far from their drivers, and all eight range
samplers of the coefficient update (``u_update.g_coefficient[k].g_part[p].third_clamped``)
were 5.3 to 31.4 um from theirs:

.. code-block:: text

   Sampler u_filter.clipped_below[1]$_DFF_P_ SDFHx1_ASAP7_75t_L at (58.077, 90.045), 10.0 um from output register u_filter.y_out_data[9]$_SDFF_PP0_
     new cell eco1_cell_39 INVx1_ASAP7_75t_L at (51.867, 88.155), 8.1 um from the sampler, drives new net eco1_net_68 of 7.6 um
     sampled net net4101 driven by remap4389 OAI21x1_ASAP7_75t_L at (49.410, 87.345), 11.4 um from the sampler
   Sampler u_filter.clipped_valid$_DFF_P_ SDFHx1_ASAP7_75t_L at (60.507, 83.025), 5.5 um from output register u_filter.y_out_data[10]$_SDFF_PP0_
     new cell eco1_cell_40 INVx1_ASAP7_75t_L at (52.677, 78.165), 12.7 um from the sampler, drives new net eco1_net_69 of 12.2 um
     sampled net _007261_ driven by u_filter.sum_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L at (46.467, 77.085), 20.0 um from the sampler

Three output samplers read their select through new gates, which the patch's
synthesis made: ``clipped_below[0]`` through an AO21 and an inverter over
three start nets, and ``clipped_below[1]`` and ``clipped_valid`` through an
inverter each, since the start holds only the complement of that select and
of ``sum_valid``. Those nets therefore gain a gate input, not a flip-flop
input. This round leaves the patch as it is.

Cause and fix
-------------

The mean of a sampler's neighbours includes the cells behind its output,
which lead to the flag, the holding register and the ring in the north, so
the eight passes of the placement moved each sampler and its gates away from
the driver. The stage now traces each new register's data pin back through
new gates to start nets. Where only start nets are found, the register and
those gates are placed at the mean of the nets' drivers before the other new
cells, and the legalizer finds them sites nearby with every start cell
locked. Thirteen registers qualify, the five output samplers and the eight
range samplers:

.. code-block:: text

   ECO 1: u_filter.clipped_valid$_DFF_P_ samples 1 start nets through 1 new gates, placed at their drivers (45.792, 76.950)
   ECO 1: u_update.g_coefficient\[2\].g_part\[1\].third_clamped$_DFF_P_ samples 2 start nets through 1 new gates, placed at their drivers (97.389, 114.885)

That round (final DEF sha256 472f22e178dfb2d5) put two output samplers on
``clknet_leaf_49_clk``, the leaf of ``y_out_data[9]``, the east output with
the least slack, and one on the leaf of ``y_out_data[22]``:

.. code-block:: text

   Sampler u_filter.clipped_above[0]$_DFF_P_ SDFHx1_ASAP7_75t_L at (58.455, 97.605), 2.1 um from output register u_filter.y_out_data[9]$_SDFF_PP0_
     clock leaf clknet_leaf_49_clk with 49 sinks (47 in the start), shared with output register u_filter.y_out_data[9]$_SDFF_PP0_
   output_setup/func/SS pass 0.079866 ns (at least 0), u_filter.y_out_data[9]$_SDFF_PP0_/QN to y_out_data[9]

The extra load made the launch of ``y_out_data[9]`` later, so the stage now
leaves out the clock leaves of every register that drives an output port
through buffers and inverters (ten leaves, seven of ``clk`` and three of
``ring_clk``) when it picks the nearest ungated leaf. The placement of the
round is unchanged, and the output samplers moved to leaves 48 and 25, which
clock no output register. Clock and ``scan_en`` still come from an ungated
leaf of the register's own clock, and the stitch and the chain balancing are
as before.

Before and after
----------------

The five output samplers in release 1.5 and after this round. Driver is the
distance to the farthest driver of a sampled net, output the distance to the
nearest output register bit, gained the wire that the sampled nets gained
against the start, and cone the wire of the new nets between the sampled nets
and the sampler.

=====================  ==================  ==================  ===============  ===============  ===============  ===============
Sampler                Place, release 1.5  Place, this round   Driver (um)      Output (um)      Gained (um)      Cone (um)
=====================  ==================  ==================  ===============  ===============  ===============  ===============
``clipped_above[0]``   (60.345, 98.955)    (58.455, 97.605)    4.5 to 1.3       1.1 to 2.1       +0.2 to -0.2     0 to 0
``clipped_above[1]``   (55.377, 90.045)    (53.163, 89.505)    4.0 to 1.2       9.5 to 6.8       +3.4 to +0.7     0 to 0
``clipped_below[0]``   (60.291, 92.745)    (57.969, 97.065)    6.9 to 2.2       6.2 to 3.1       +1.2 to +1.1     5.0 to 2.0
``clipped_below[1]``   (58.077, 90.045)    (50.031, 86.805)    11.4 to 1.2      10.0 to 5.6      +3.0 to +0.4     7.6 to 1.2
``clipped_valid``      (60.507, 83.025)    (46.467, 76.815)    20.0 to 0.3      5.5 to 5.9       +1.4 to +1.6     12.2 to 0.7
=====================  ==================  ==================  ===============  ===============  ===============  ===============

Their drivers are start cells and stay where they were:
``_095621_`` (OA21x2) at (57.969, 96.795) for ``clipped_above[0]``,
``_092501_`` (INVx1) at (52.461, 88.965) for ``clipped_above[1]``,
``_091450_`` to ``_091452_`` (FA, XOR2, AND4) at (56.8 to 57.7, 96.0 to
96.5) for ``clipped_below[0]``, ``remap4389`` (OAI21x1) at (49.410, 87.345)
for ``clipped_below[1]`` and ``u_filter.sum_valid`` at (46.467, 77.085) for
``clipped_valid``. The range samplers went from 5.3 to 31.4 um to 1.6 to
4.1 um from their drivers, seven of them on the leaf of a ``third_stepped``
register of their own coefficient part. Over all thirteen:

.. code-block:: text

   release 1.5:  Wire gained by the sampled nets: +20.4 um, new nets of the cones: 152.5 um
   this round:   Wire gained by the sampled nets: +15.8 um, new nets of the cones: 14.9 um
   release 1.5:  Wire of every net: 321048.6 um in the start, 322904.0 um in the ECO, +1855.4 um
   this round:   Wire of every net: 321048.6 um in the start, 322870.6 um in the ECO, +1822.0 um

Sign-off's slack check, functional mode, in ps:

============================================  ===========  ===========  ============  ==========
Figure                                        Release 1.4  Release 1.5  Drivers only  This round
============================================  ===========  ===========  ============  ==========
East outputs, setup SS (``y_out_data[9]``)    +80.8        +80.4        +79.9         +80.3
Setup SS                                      +26.9        +26.9        +26.9         +26.9
Hold FF                                       +12.7        +12.7        +12.7         +12.7
============================================  ===========  ===========  ============  ==========

The output path of ``y_out_data[9]`` (its register, three buffers and
inverters, and their nets) has the start's pins and wires in release 1.5 and
in this round.
What the samplers can move is the launch clock. A timing session at SS on the
flow's extracted wires (``6_final.spef``) with ``constraints/func.sdc`` and
``report_checks -to y_out_data[9] -format full_clock_expanded`` gave the clock
at ``u_filter.y_out_data[9]$_SDFF_PP0_/CLK`` at 313.44 ps in release 1.4,
313.53 ps in release 1.5 (``clipped_valid`` on the leaf of five other output
bits), 313.95 ps with the drivers only, and 313.48 ps in this round. The rest
of the differences comes from the required time. The port budgets count from
the register nearest the mean clock arrival, which the sign-off picks at each
corner, and the 29 new sinks move that mean. The register picked at SS was
``u_align.g_term[2].write_data[19]`` in the round with the drivers only and
``u_filter.partial_sum[1][15]`` in this round. The path's delay from the
clock pin to the port also differs by 0.1 to 0.3 ps between the layouts in
that session, with no change to its cells or wires. Of the 0.5 ps that this
round is below release 1.4, the launch clock accounts for 0.04 ps in that
session, and none is in the select nets, which the output path does not
contain.

What the round changed
----------------------

==============  =============  ==========  =====================================================================
Figure          Release 1.5    This round  Basis, this round
==============  =============  ==========  =====================================================================
cells_added     127            124         29 scan flip-flops, 68 gates of the patch's synthesis, 21 read
                                           multiplexer gates, 6 hold buffers, each on a scan hop
cells_removed   0              0           the read multiplexer is patched around its cells
cells_resized   0              0           start cells are held in size in every repair
cells_moved     0              0           start cells are locked at each legalization
nets_rerouted   275            285         124 new nets (118 of the patch, 6 of the hold buffers), 139 start
                                           nets with changed pins (75 with a new load, 32 scan hops, 18
                                           ``scan_en`` nets, 14 clock leaves) and 22 neighbours that the
                                           router moved
==============  =============  ==========  =====================================================================

The breakdown is the report's count of nets against the start, which gives
the frozen check's figure:

.. code-block:: text

   Nets new or routed again: 285, clock 14, hold+load 2, hold+scan 3, load 61, load+scan 12, new 124, scan 29, scan_en 18, wire only 22

The new flip-flops use four more clock leaves and six more ``scan_en`` nets
than in release 1.5, because the samplers now sit by their drivers. The stage
routed 257 nets and the first repair round inserted 6 hold buffers and
touched 12 nets (release 1.5: 245, 9 and 18). The chains hold 914 registers
each but one of 913, as in release 1.5, and the scan shift test passed on
this round's netlist (``make scan_shift`` with the ECO's netlist and chain
report):

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, clk 400 ps behind ring_clk
   scan shift: every run passed, clk lags 0 400 ps

Every endpoint of the final netlist was proven equal to the patched netlist
(``make eco1_compare`` within ``make eco1``):

.. code-block:: text

   cones: all 7900 endpoints of build/eco1/flow/results/asap7/ballarat_dpd/eco1/6_final.v are proven equal to build/eco1/synth/ballarat_dpd.v

Goals
-----

The ECO's goals in ``signoff/ballarat_dpd_eco1.toml`` are renewed from this
round, each bounding it with a margin for the repair rounds of the signed-off
run: at most 135 cells added (three rounds of the stage inserted 6 to 9 hold
buffers) and 310 nets rerouted, and no cell removed, resized or moved.

Sign-off checks
---------------

``signoff run signoff/ballarat_dpd_eco1.toml -j 7 --only frozen,goals,slack
--out build/eco1/signoff/trial`` with the renewed goals:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 122 s
   PASS  slack        36 of 36 items passed, 216 s
   ERROR goals        5 of 9 items passed, 0 s
   figures: period_ns=0.889 setup_slack_ns=0.026942 hold_slack_ns=0.012667
   goals cells_added pass 124 (at most 135)
   goals cells_removed pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 285 (at most 310)
   slack output_setup/func/SS pass 0.080307 ns (at least 0), u_filter.y_out_data[9]$_SDFF_PP0_/QN to y_out_data[9]
   SIGNOFF FAIL ballarat_dpd_eco1 (not signed off): 2 passed; failed: goals; not run: ...

The goals check ends in ERROR because four goals of the locked limits read
figures that only the bench and placement checks measure, which this run left
out:

.. code-block:: text

   goals bench_samples_per_cycle error this run measured no figure bench_samples_per_cycle; it has cells_added, ...
   goals die_area_um2 error this run measured no figure die_area_um2; it has cells_added, ...

A second run, ``--only frozen,goals,placement,routing,bench --out
build/eco1/signoff/trial_goals``, judged every goal and the layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 48 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  frozen       5 of 5 items passed, 154 s
   PASS  routing      6 of 6 items passed, 303 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PARTIAL ballarat_dpd_eco1 (not signed off): 5 passed; not run: ...

Run times
---------

========================================================================  ==========
Step                                                                      Wall time
========================================================================  ==========
``make eco1`` from an empty build folder at da574af                       767 s
``make eco1``, ECO stage and repair, drivers only                         346 s
``make eco1``, ECO stage and repair, drivers and clock leaves             344 s
``make eco1`` on commit f9090c5, from the floorplan of the block          726 s
``signoff ... --only frozen,goals,slack``                                 222 s
``signoff ... --only frozen,goals,placement,routing,bench``               307 s
``make eco1_samplers``                                                    13 s
``make scan_shift`` on the ECO's netlist                                  10 s
========================================================================  ==========

Not run
-------

The whole sign-off of the ECO, its ``--release`` run, the project's scripts
on the ECO other than the scan shift test (``make eco1_scripts``) and the
hand-off did not run in this round. The hand-off's allowed read-back
differences (``flow/handoff_differences_eco1.tsv``) name the reference
registers of release 1.5's layout, which this round changed. The timing
session that gave the launch clock arrivals is not a project script, and its
figures rest on the flow's extraction, not the sign-off's.
