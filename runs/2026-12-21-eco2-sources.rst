Sources, bench, faults and netlist of ECO 2
============================================

ECO 2 (clip hold, ``ID`` version 3) got its patch ``eco/clip_hold.patch``,
its copy ``build/k3_eco2/source`` (``make eco2_source``), its design
description ``design_k3_eco2.json`` and its sign-off configuration
``signoff/ballarat_dpd_k3_eco2.toml``. These runs judge the sources and the
synthesized netlist. The metal-only layout of ECO 2 was not in the project
yet, so nothing here judges a layout. The runs below were made at a working
commit (6edff90, not kept in the history) whose ECO 2 sources, patches,
configuration and make rules are those of commit 0ec82aa, after ``build/k3_eco2`` was emptied, one after the other, on a
machine shared with other work (load average 6 to 13).

The patch
---------

The patch has 711 lines over seven files. The RTL gains 56 lines and loses 6
in five modules, the model gains 33 and loses 4, and the testbench gains 330
and loses 3, nearly all of it the clip hold test.

===========================  =====  =======
File                         Added  Removed
===========================  =====  =======
``rtl/ballarat_dpd.sv``      10     1
``rtl/dpd_cdc.sv``           11     0
``rtl/dpd_filter.sv``        5      1
``rtl/dpd_ring.sv``          12     2
``rtl/dpd_update.sv``        18     2
``model/dpd_model.sv``       33     4
``tb/ballarat_dpd_tb.sv``    330    3
===========================  =====  =======

The filter hands its clip decision to the update unit through a new output
placed at the end of the module, away from the lines that two of ECO 1's
saturation faults edit. A first version turned the filter's ``clipped`` net
into the output port, so its hunk took the ``assign clipped`` line as context,
and those two faults no longer built: ``the fault's build failed, which is no
catch`` for ``output_flag_from_value`` and ``output_flag_without_valid``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Command
     - Wall time
     - Verdict
   * - ``signoff run signoff/ballarat_dpd_k3_eco2.toml -j 4 --only lock,design,bench,faults --out build/k3_eco2/signoff/faults``
     - 314 s
     - 4 checks passed, 17 of 17 faults caught
   * - ``make eco2_scripts_rtl``
     - 55 s
     - every script passed
   * - ``make ci_eco2 CI_CORES=3 LAYOUT_THREADS=4``
     - 508 s
     - 7 steps passed, the early run's exception check open

From the fault run and from the CI steps::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  faults       17 of 17 items passed, 288 s
   figures: bench_latency_cycles=8 bench_samples_per_cycle=1
   PASS  coverage     5 of 5 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 251 s
   ACCUMULATOR RESET PASS: every run, 183 first products after a DSP reset
   Synthesis: cells 40549 registers 6167 area_um2 9871.3 slvt_cells 5551 slvt_pct 13.7
   OPEN  exceptions   2 of 3 items passed, 124 s
   figures: timed_endpoints=13268 exceptions=11 excepted_endpoints=806 max_delays_ns=10.889 multicycles=3

The equivalence rule (``make eco2_equivalence``) proved the synthesized
netlist equal to the patched RTL, with exit status 0.

Bench and faults
----------------

Every one of the twelve runs passed at K = 3. The runs ``test=lags`` and
``test=ring`` go on with the clip hold test, which set the held state 19
times and held 43 window ends in each. Its clips aimed two edges before to
two edges after a window end gave the outcome that the specification states
(held at -2 and -1, applied at 0, +1 and +2), and its clips aimed one edge
before to one edge after the apply edge of a commit and of a load left the
updates held only at +1, and those of a readback at every offset. The latency
was 8 cycles in every run, and the workload gave 1.0 sample per cycle.
Coverage reached 657 of 657 lines and 227 of 227 branches, with the shared
exclusion of the accumulator saturation. The mutant draw was the derivative's
(29 of 30, and 18 of 20 in control logic), with its three survivors 24, 93
and 103 (run record Bench, coverage and mutants of derivative K3), and none
fell in the clip hold. Mutant 8 (``u_ring.busy`` stuck at 0) was caught by
the clip hold test's writes while busy.

Each of the ten clip hold faults failed the run
``test=lags,then=clip_hold``, and each of ECO 1's seven saturation faults the
run ``test=capture,then=saturation``. ``tests/faults/clip_hold/README.rst``
gives the first mismatch of each clip hold fault.

``make eco2_scripts_rtl`` passed the four-state test, the two-block ring
test with ``ID`` version 3 and 3 terms, the port reset probe in three runs,
the accumulator reset check in twelve runs, the alignment valid flags, the
correlator test and the bench at K = 3 in the simulator.

Synthesized netlist
-------------------

ECO 2's copy and the derivative's were each synthesized by the project's rule
with 4 threads (``make eco2_synth`` and ``make LEVEL=ballarat_dpd_k3 synth``).

============================  =====================  =====================
Figure                        Derivative K3          ECO 2
============================  =====================  =====================
Cells                         40,612                 40,549
Registers                     6,164                  6,167
Cell area (um2)               9,884.7                9,871.3
SLVT share                    14.3%                  13.7%
============================  =====================  =====================

The three new registers are there. The other figures moved by less than 0.2%
either way, because synthesis maps the whole design again, so by cell type
the two netlists differ in several hundred cells that have nothing to do with
the clip hold. The metal-only layout therefore builds the change from the
derivative's spare cells and not from this netlist. In ECO 2's netlist the
new logic and the cells that it meets are these:

==============================================  ========================  ==================================================
Instance                                        Cell                      Role
==============================================  ========================  ==================================================
``u_ring.clip_hold$_SDFFE_PP0P_``               DFFHQNx1_ASAP7_75t_L      ``FREEZE`` [1], ``ring_clk``
``_80739_``                                     AO33x2_ASAP7_75t_L        its next state: hold, new bit, reset
``_80738_``                                     INVx1_ASAP7_75t_L         its output, inverted for the hold term
``_80735_``, ``_80736_``                        AND2x2, INVx1             ``FREEZE``'s write enable, shared with bit [0]
``_47831_``                                     AO332x1_ASAP7_75t_L       read data bit [1], in the read multiplexer
``u_cdc.clip_hold$_SDFFE_PP0P_``                DFFHQNx1_ASAP7_75t_L      active ``clip_hold``, ``clk``
``_81194_``                                     OAI22x1_ASAP7_75t_L       its next state, with the commit and reset terms
                                                                          ``_47793_`` and ``_54279_`` that every carried
                                                                          setting shares
``u_update.held$_SDFF_PP0_``                    DFFHQNx1_ASAP7_75t_L      held state, ``clk``
``_81172_``, ``_81173_``                        AO221x1, INVx1            its next state from the clip (``_80785_``, shared
                                                                          with the output flag), the active ``clip_hold``
                                                                          and the restart term ``_80686_``
``_80685_``                                     AND3x1_ASAP7_75t_L        ``stage_valid[0]``: window end, reset and held
==============================================  ========================  ==================================================

The derivative's netlist has no net for the clip decision alone: its output
flag's OA332x1 (``_80874_``) takes the AND4x1 of the four select registers
(``_80873_``) and ``u_filter.clipped_valid`` directly, so the layout must
rebuild that net from those. Synthesis also mapped the read multiplexers of
``ring_out_data[1]`` and ``ring_out_data[8]`` (``ID`` bit [8]) again in other
cells, so neither gives a one-cell change to copy.

Early sign-off of the netlist
-----------------------------

The early run of the synthesized netlist passed ``lock``, ``sdc`` and
``constrained`` and counted 806 excepted endpoints. The same run on the
derivative's synthesized netlist counted 804, so ``u_cdc.clip_hold`` adds one
endpoint under each of the two exceptions from ``ring_clk`` to ``clk``, as the
specification states. Both runs fail the item ``exceptions:paths``::

   fail paths: 2 of 11 exceptions match no path in any mode: set_multicycle_path at constraints/shift.sdc:81, set_multicycle_path at constraints/shift.sdc:82

A synthesized netlist has no scan chains, so nothing joins ``scan_en`` to
``scan_out``. The sign-off's help says that an early run leaves out whether
exceptions match a path where the chains are unstitched, so the item stands
in ``tb/pending`` as a tool row, and the run ends SIGNOFF PARTIAL. The
derivative's early run on its placed DEF, with the chains stitched, judges
both exceptions on real paths in CI (``make ci_k3_flow``), which was not run
for this record.

CI
--

``make ci_eco2`` runs in a third lane of ``make ci`` with a quarter of the
cores (3 of 14). Its steps took 3, 57, 253, 14, 21, 30 and 126 s (copy, bench
with coverage, mutants, accumulator reset, synthesis, equivalence, early
sign-off), 504 s in all and 508 s with make, and 436 s in an earlier run of
the same steps on the same sources. That is well under the 1,087 s of
the two main lanes in the README's run. A whole ``make ci`` with the third
lane was not run, so its time beside the other two lanes is not measured.

Not run
-------

Gate-level simulation, the structure, crossing and rtl checks on a final
netlist, timing and every layout check wait for ECO 2's layout. The design
review's rows for ECO 2 (H1 to H6) are not yet in ``doc/design_review.rst``.
