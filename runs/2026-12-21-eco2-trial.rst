ECO 2 trial round in metal
==========================

ECO 2 (clip hold) is made in metal only, from the spare cells that the
derivative placed for such a fix. This trial round ran the stage
(``flow/eco2_metal.tcl``, ``make eco2_trial``) on the start database, timed
its new paths in both modes, and set the ECO's goals before any signed-off
run. The stage then finished the flow variant ``eco2`` with the flow's report
and GDS steps, and the checks below ran on that result. The trial ran in a
working copy that was not kept in the history, whose stage, scripts and rules
are those of commit fe8c0e1.

The start is the renewed derivative's final database, rebuilt by ``make
LEVEL=ballarat_dpd_k3 final`` at eight layout threads. Its final DEF has
sha256 ee24228420afa6a11180d9f0f4e32b2b296fc8f6d193ee3d8df92ccf5bc7123f.
The stage and every check ran at four threads. The start check by level
(``ECO2_START_CHECK``) was not run, because the hash table does not yet hold
the renewed derivative's row, so the hash above was compared by hand.

The change in spare cells
-------------------------

Each function of the patched RTL was counted in the groups' own cell types on
the renewed netlist. ``flow/eco2_nets.py`` found every start net that the
change joins by its truth table over the registers that the RTL names. The
output's clip (``u_filter.clipped``) was merged away by synthesis into the
set term of ``SATURATION`` [16], so one NOR2 rebuilds it from the clip
valid sampler and the AND4 of the four select samplers. Bit [8] of the read
data takes the read select of ``ID`` that bit [20] already uses. The ring
group's two-input gates, AOI22 and OAI22 build the whole ring side, so no
``clk`` group serves it.

Each spare was chosen as the free one of its type nearest to the middle of the
pins that it joins, and each flip-flop as the one nearest to the register it
stands beside. Places are cell centres in um, distances are Manhattan, and
wire is the routed length of the spare's output net.

=================  ===============  ===========  ================  ========  =====  ============================================
Function           Spare            Type         Place             Distance  Wire   Role
=================  ===============  ===========  ================  ========  =====  ============================================
ring bit           spare_ring_1_2   SDFHx1 RVT   (99.50, 80.06)    16.3      27.9   ``FREEZE`` [1], output ``u_ring.clip_hold``
ring select        spare_ring_1_24  AOI22x1 RVT  (98.93, 81.14)    3.2       0.4    write of ``FREEZE``, else hold
ring select n      spare_ring_1_15  INVx1 RVT    (99.50, 80.87)    0.8       0.3
ring next          spare_ring_1_14  NOR2x1 RVT   (99.25, 80.87)    1.0       0.9    ring reset clears the bit
freeze address n   spare_ring_1_8   NAND2x1 RVT  (100.66, 80.60)   11.2      2.9    address 0x08
freeze read        spare_ring_1_11  NOR2x1 RVT   (98.28, 80.87)    3.4       1.2    a read of ``FREEZE``
freeze read n      spare_ring_1_16  INVx1 RVT    (99.66, 80.87)    1.4       0.4
read 1 before n    spare_ring_1_17  INVx1 RVT    (99.82, 80.87)    12.7      0.5    old data of ``ring_out_data[1]``
read 1             spare_ring_1_26  OAI22x1 RVT  (100.01, 81.14)   8.0       41.5   new data of ``ring_out_data[1]``
read 8             spare_ring_1_7   NAND2x1 RVT  (100.33, 80.60)   6.8       37.5   ``ID`` bit [8], version 3
copy               spare_clk_16_1   SDFHx1 LVT   (113.48, 70.34)   13.6      18.6   DSP-side copy, output ``u_cdc.clip_hold``
copy next          spare_clk_16_12  OAI22x1 LVT  (115.51, 70.61)   11.9      2.9    load at a commit, clear at a DSP reset
copy delay 2       spare_clk_16_9   BUFx2 LVT    (113.97, 70.61)   1.5       1.3    hold of the copy in the test mode
copy delay 1       spare_clk_15_9   BUFx2 LVT    (88.80, 70.61)    22.7      26.2   hold of the copy in the test mode
held               spare_clk_15_1   SDFHx1 LVT   (88.32, 70.34)    3.5       21.1   held state, output ``u_update.held``
clipped            spare_clk_15_6   NOR2x1 LVT   (88.13, 70.61)    8.9       3.0    valid output sample clipped
copy active        spare_clk_16_7   INVx1 LVT    (113.54, 70.61)   0.3       23.0
clip event n       spare_clk_15_4   NAND2x1 LVT  (90.83, 70.34)    10.3      1.5    clip while the copy is set
held next          spare_clk_15_11  AOI22x1 LVT  (89.80, 70.61)    2.5       2.2    set by a clip, cleared by commit, load, reset
start n            spare_clk_15_3   NAND2x1 LVT  (90.50, 70.34)    12.3      2.3    gate on the update's start
start              spare_clk_15_8   INVx2 LVT    (88.56, 70.61)    2.9       3.3    new data of ``u_update.stage_valid[0]``
copy scan delay    spare_clk_9_9    BUFx2 LVT    (116.02, 43.61)   22.4      29.4   hold of the copy's scan hop
=================  ===============  ===========  ================  ========  =====  ============================================

The ring side uses 1 flip-flop and 9 gates of the ring group (2 NAND2, 2
NOR2, 3 INV, 1 AOI22, 1 OAI22), which keeps 5 flip-flops and 12 gates. The
DSP side uses 2 flip-flops and 7 gates of ``clk`` groups 15 and 16, and three
spare buffers for hold. Three start pins move onto new nets:
``u_ring.ring_out_data[1]/D``, ``u_ring.ring_out_data[8]/D`` and
``u_update.stage_valid[0]/D``. The inverter that drove ``ring_out_data[8]``
is left without a load, since no cell may be removed.

Hold of the new receivers
-------------------------

The copy takes the ring-side bit across the clocks, and the test mode times
that path with 20 ps more hold uncertainty. The copy's data path and its
scan hop were the only new paths under the ECO's hold margin of 12 ps at FF,
so spare buffers went into both.

=======================================================  =========  ================
Path at FF, test mode                                    Buffers    Hold slack (ps)
=======================================================  =========  ================
``spare_ring_1_2/QN`` to the copy's data pin             none       -0.3
``spare_ring_1_2/QN`` to the copy's data pin             one        11.2
``spare_ring_1_2/QN`` to the copy's data pin             two        30.1
``u_basis.buffer_sample[2]`` to the copy's scan input    none       9.3
``u_basis.buffer_sample[2]`` to the copy's scan input    one        30.4
=======================================================  =========  ================

Scan
----

The ring-side flip-flop joins chain 0's ``ring_clk`` segment after
``u_ring.coefficients[82]``, adding 0.3 um of scan wire. The DSP ones go to
the shortest chains, one in each, where they and the end cells that must then
move add the least scan wire: the copy into chain 4 after
``u_basis.buffer_sample[2]`` (11.3 um) and the held state into chain 5 after
``g_corr[2].u_correlator.accumulator_q[9]`` (32.4 um). No segment of chains 4
to 7 passes nearer to group 15, so the held state's neighbours are about 16 um
away. Six end cells then move by metal, one from each of chains 0 to 5 to the
next, each keeping the hold buffers of its former hop in front of its chain's
output gate. The scan enables come from the nearest ``scan_en`` net, 0.7 to
0.8 um away.

=====================  ===================  ===================
Chain                  Start                ECO 2
=====================  ===================  ===================
0 to 3                 771                  771
4 to 6                 770                  771
7                      770                  770
=====================  ===================  ===================

Timing
------

From the stage's report (``eco2_paths.txt``) on the wires that OpenROAD
extracts from its DEF, setup at SS and hold at FF. The start's figures are
those of its own final report.

=====================================  ==========  ==========
Figure (ps)                            Start       ECO 2
=====================================  ==========  ==========
Worst setup, functional, whole layout  +23.4       +23.4
Worst hold, functional, whole layout   +12.8       +12.7
Worst hold, test mode, whole layout    +12.8       +12.7
New DSP paths, setup, functional       (none)      +416.0
New ring paths, setup, functional      (none)      +3,049.0
New paths, hold, both modes            (none)      +12.7
=====================================  ==========  ==========

The worst new setup path runs from ``u_cdc.freeze`` through the gate into
``u_update.stage_valid[0]``, and the worst new hold path is the copy's scan
hop into ``u_cdc.window[13]``:

.. code-block:: text

   worst functional setup at slow: 246.7 ps through g_corr\[1\].u_correlator.accumulator_i\[17\]$_SDFF_PP0_/SI, from scan_in[5] to g_corr[1].u_correlator.accumulator_i[17]$_SDFF_PP0_/SI; 0 points untimed
   layout functional setup at slow: 23.4 ps from u_cdc.lags[5]$_SDFFE_PP0P_/QN to u_basis.g_term[1].part_q[1][30]$_DFF_P_/D
   worst functional hold at fast: 12.7 ps through spare_clk_16_1/QN, from spare_clk_16_1/QN to u_cdc.window[13]$_SDFFE_PP0P_/SI; 2 points untimed
   worst test setup at slow: 4410.6 ps through u_cdc.readback\[0\]$_SDFFE_PP0P_/SE, from scan_en to u_cdc.readback[0]$_SDFFE_PP0P_/SE; 0 points untimed
   worst test hold at fast: 12.7 ps through spare_clk_16_1/QN, from spare_clk_16_1/QN to u_cdc.window[13]$_SDFFE_PP0P_/SI; 0 points untimed
   path functional setup to u_update.stage_valid\[0\]$_SDFF_PP0_/D 416.0 from u_cdc.freeze$_SDFFE_PP1P_/QN to u_update.stage_valid[0]$_SDFF_PP0_/D
   hold of the whole layout: worst hold at the fast corner 12.7 ps functional, 12.7 ps test mode, meets the 12 ps margin

The worst "new" setup of the functional mode is a scan input whose hop moved
between chains. The two untimed points are the copy's two hold buffers in the
functional mode, where the crossing has no hold check.

Nets rerouted and the goals
---------------------------

``signoff run signoff/ballarat_dpd_k3_eco2.toml -j 4 --only frozen,goals``
on the ECO's final DEF passed every item of ``frozen`` (base layers, ports,
pins, pin order, outline, clock tree) and counted 73 nets rerouted: 22 new
nets, 18 start nets that gained a spare's input or lost a pin to a new net,
20 scan hops, 3 ``scan_en`` nets, 9 spare tie nets that the used spares left
and 1 neighbour that the router moved (``_07051_``). The goal on nets
rerouted is set at 80, 7 above the trial's count, for neighbours that a rerun
of the router may move. The cell goals are 0 added, removed, resized and
moved. The run's other goals (bench and die area) had no figure, because
their checks were left out.

Checks
------

The spare check (``make LEVEL=ballarat_dpd_k3 eco2_spares``) on the final DEF
with the stage's list of 22 used spares:

.. code-block:: text

   PASS: spares kept: 368 spare cells with their masters and places, fixed
   PASS: spare connections: every tie net and open output as placed, apart from 22 listed as used
   PASS: used spares: 22 listed, each a spare cell connected anew: spare_ring_1_2, spare_clk_16_1, spare_clk_15_1, spare_ring_1_24, spare_ring_1_15, spare_ring_1_14, spare_ring_1_8, spare_ring_1_11, ...
   PASS: spare clock leaves: 54 spare flip-flops on 28 ungated leaf buffers of their own clocks

Its bad input (``make eco2_spares_unlisted``) gives the same DEF with a list
that leaves out the last used spare, and the check stops on it:

.. code-block:: text

   FAIL: spare connections: 3 problems; spare_clk_9_low_1 lost spare_clk_9_9/A; spare_clk_9_9/A was on spare_clk_9_low_1, now on _02729_, and spare_clk_9_9 is not listed as used; spare_clk_9_9/Y was on no net, now on eco2_copy_scan_delay, and spare_clk_9_9 is not listed as used

``make eco2_compare`` proved every register and endpoint of the final
netlist equal to the synthesized netlist of the RTL with both patches, each
used spare flip-flop compared under the name of its register. On the
derivative's own final netlist, its bad input, it names exactly the six
endpoints that the ECO changes:

.. code-block:: text

   cones: 51 start registers that the patched netlist lacks feed nothing and are left out
   cones: all 6681 endpoints of build/k3_eco2/flow/results/asap7/ballarat_dpd_k3/eco2/6_final.v are proven equal to build/k3_eco2/synth/ballarat_dpd_k3.v
   cones: 6 registers or endpoints of build/k3/flow/results/asap7/ballarat_dpd_k3/base/6_final.v differ from build/k3_eco2/synth/ballarat_dpd_k3.v

The scan shift simulation (``make LEVEL=ballarat_dpd_k3 eco2_scan_shift``)
passed through every chain in phase and with ``clk`` 400 ps late:
``scan shift: every run passed, clk lags 0 400 ps``.

``flow/eco2_nets.py`` stops when a role has no net. On the start netlist
with the AND3 of ``FREEZE``'s write select changed to an OR3 it ended with
``eco2 nets: 2 roles have no net: freeze_write freeze_write_n`` and exit 1.

The project's equivalence rule (``make eco2_layout_equivalence``, the final
netlist against the RTL with both patches) ends NOT-EQUIVALENT with exit 1,
and its first difference is the clock pin of the capture SRAM
``u_capture.u_xmem.u_ram``. The derivative's own final netlist against its
own RTL ends the same way. The layout drives the capture SRAMs from copies of
the capture clock gate (``flow/sram_clocks.tcl``), whose latches the rule
cannot pair. With the SRAM clock pins taken back to the original gate and the
spare flip-flops named after their registers, a run by hand found no
difference but ended INCONCLUSIVE (exit 2) after 900 s and again after
2,400 s, on registers of ``u_align`` that do not depend on the ECO. The rule
therefore decides no routed netlist of the derivative, and the proof of the
ECO's netlist rests on ``make eco2_compare`` and on the equivalence of the
patched synthesis with its RTL.

Not run
-------

No full sign-off ran, and no other group than ``frozen`` and ``goals``: the
crossing entries of ``u_ring.clip_hold`` and ``u_cdc.clip_hold``, which name
the new flip-flops by their output nets, the bench on the final netlist, the
sign-off's own timing and the DRC and LVS of the ECO's GDS are still to be
seen. The start check by level waits for the renewed derivative's row in
``flow/released_defs.tsv``.
