Release 1.5, ECO 1: saturation status on the 1.125 GHz grade
=============================================================

ECO 1 adds the saturation status (specification and interface, sections
Saturation status) to the routed database of release 1.4's 1.125 GHz grade.
``make eco1_signoff SIGNOFF_ARGS="--record -j 7"`` ran in a clean checkout of
commit 96aa3e5 with an empty build folder: it built release 1.4's layout from
the project's own sources (final DEF sha256 07e5f0e94a2f24b9, that of the
release), applied ``eco/saturation.patch`` to a copy of the sources,
synthesized it, made the ECO on the routed database and signed it off, in
1,896 s. ``signoff run signoff/ballarat_dpd_eco1.toml --release -j 7`` then
took 982 s. The project's scripts on the ECO (``make eco1_scripts``) and the
hand-off (``make eco1_handoff``) ran in the same checkout at commit c5e91ce,
which changes no input of the ECO's build. The hand-off ran twice, as below.

.. image:: 2026-12-21-release-1.5-eco1.png
   :width: 100%

The ECO's placement, with its 127 new cells marked in green. The flags and
the copy sit by the update, the handshake and the ring registers in the
north, and the output flags by the east output register's bits, which lie in
the same area. The two cells further east are hold buffers.

Verdicts
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 151 s
   SIGNOFF PASS ballarat_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco1_signoff: the sign-off exited with 0
   SIGNOFF PASS ballarat_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second line is the run with ``--record``, the last the run with
``--release``, whose record check compares the first run's figures. The goals
held the trial's targets (run record ECO 1 trial round on the release 1.4
database):

.. code-block:: text

   goals cells_added pass 127 (at most 140)
   goals cells_removed pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 275 (at most 300)

The frozen check kept ports, pins, pin order, outline and placement with no
change and no exception. The ECO's final DEF (sha256 5f8c2d36817e01fe) is the
trial's, so its figures equal the trial's. Every endpoint of the final netlist
was proven equal to the patched netlist before the GDS was written (``make
eco1_compare``), and the sign-off's ``equiv``, ``rtl``, ``crossings`` and
``exceptions`` passed on it: 11 exceptions over 944 endpoints, 10 more than
release 1.4 for the five bits of ``SATURATION``.

The project's scripts on the ECO all passed: Vt share, port clocks,
accumulator loops, scan timing with the uncertainty between the test clocks,
worst paths, bench figures, the outline, scan shift through every chain in
phase and with ``clk`` 400 ps late, the four-state run on the patched RTL and
netlist, two blocks in series on the ring (expecting ``ID`` version 2), the
port reset runs, the correlator's limits and the bench at K = 2, 3 and 4 on
the patched copy.

What the ECO changed
--------------------

======================  =====  ======================================================================
Figure                  ECO    Detail
======================  =====  ======================================================================
Cells added             127    29 scan flip-flops, 68 gates of the patch's synthesis, 21 read
                               multiplexer gates patched by hand, 9 hold buffers
Cells removed           0
Cells resized           0
Cells moved             0      start cells held in place while the new cells were legalized
Nets rerouted           275    245 of the patch (118 new, 52 with a new load, 53 scan, 12
                               ``scan_en``, 10 clock leaves), 18 of the hold repair, 12 neighbours
                               that the router moved
======================  =====  ======================================================================

The 29 flip-flops are eight range-test registers beside the stepped
coefficients, four flags of the coefficients, five samples of the output's
saturation selects and valid bit beside the east output register and the
output flag, five holding registers of the copy and its empty mark, and the
five bits of ``SATURATION``. Each takes its clock from an ungated leaf of its
own clock. The five ``SATURATION`` bits joined chain 0's ring segment, the
DSP flip-flops chains 1 and 2, and 63 registers changed chain at the chain
ends, so the chains hold 914 registers each but one of 913 (release 1.4:
911, 911 and six of 910).

Before and after
----------------

Release 1.4's 1.125 GHz grade against the ECO, from the sign-off runs and
their reports. Slack in ps; receivers as the margin beyond the 20 ps pin
budget at SS / FF.

===========================================  ===================  ===================
Figure                                       Release 1.4          ECO 1
===========================================  ===================  ===================
Setup SS, functional                         +26.9                +26.9
Setup SS, test mode                          +4,023.9             +4,023.9
Hold FF, functional                          +12.7                +12.7
Hold FF, test mode                           +12.7                +12.7
East outputs, setup SS                       +80.8                +80.4
``ring_out`` hold FF                         +51.1                +51.0
DSP-side receivers, SS / FF                  92.5 / 16.2 (243)    91.4 / 15.2 (243)
Ring-side receivers, SS / FF                 42.8 / 17.8 (211)    42.8 / 17.8 (216)
Cells                                        53,973               54,100
Hold buffers                                 1,344                1,353
Cell area (um2)                              7,939.8              7,958.7
Utilization after routing                    55.13%               55.21%
SLVT share                                   11.18%               11.16%
Power (estimate, mW)                         73.75                73.80
Timing model, ``ring_clk`` SS / FF           971.0 / 495.5        997.6 / 513.6
===========================================  ===================  ===================

The worst paths of both modes are those of release 1.4: setup at SS from
``u_cdc.lags[12]`` to ``u_basis.g_term[3].part_q[1][23]`` (+26.9 ps, 24
stages), hold at FF the scan shift path from ``u_basis.sample_line[2][17]``
to ``u_basis.sample_line[2][19]/SI`` (+12.7 ps), and the test mode's setup
from ``scan_en`` to ``u_align.sample_high[13]/SE``. The new receivers are
not among the worst: the ring-side worst is still ``u_ring.refused``. The
``ring_clk`` timing model's minimum period rose by 26.6 ps at SS, from the new
paths into ``SATURATION``, and stays far below 4 ns.

Hand-off
--------

The gate read the ECO's SIGNOFF PASS run, and every view was written and
read back: GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, both
modes' constraints and the loop report (320 of 320 endpoints). The first run
stopped at the read-back summary on two differences that no row listed:

.. code-block:: text

   FAIL: setup func at FF, +2.4 ps at y_out_data[9], over 0.5 ps and not listed in flow/handoff_differences_eco1.tsv
   FAIL: setup shift at FF, -2.4 ps at u_align.sample_high[13]$_DFFE_PP_/SE, over 0.5 ps and not listed in flow/handoff_differences_eco1.tsv

The shipped constraints refer the ``clk`` budgets and ``scan_en`` to
``u_align.g_term[2].holding[9]``, and the sign-off at FF to
``u_update.g_coefficient[2].g_part[1].first_shifted[8]``, whose late clock
arrivals on the sign-off's FF parasitics are 201.75 and 199.37 ps. The list
was given these two rows with that cause (commit c5e91ce), and the second run
passed: ``Signed off: every check of the run passed or had nothing to judge``.

Checks seen failing
-------------------

The saturation test of the patched testbench stopped each of ten faulty
copies of the patched RTL, made by hand and not kept, such as a flag taken
from the clamped value, a clear that beats a fill, no set-back after a ring
reset and an output flag without the valid bit. ``make eco_source`` stops on a
patch that needs fuzz or is rejected (``tests/eco``), ``make eco1_compare`` on
a netlist with one open data pin (``tests/eco1``), and the ring pair test on
the patched RTL when it expects ``ID`` version 1 (``tests/ring_pair``).

Not run or not checked
----------------------

- The saturation test checks the flags at the ports only. The set-back after
  a ring reset at the first clk edge of the reset (C = S + 1 in the
  specification) cannot arise in simulation at these clock periods and was
  not exercised.
- The floorplan check reads the placement stage's DEF, and the ECO has none,
  so only the outline report judged its utilization.
- The ECO's mutants passed (29 of 30, and 17 of 20 in control logic), with
  no survivor in the new logic, but four survivors in released logic where
  release 1.4 had three. The fourth, mutant 94, holds the correlator's
  accumulator out of the DSP reset (``'!rst_n' stuck at 0`` in ``'!rst_n ||
  clear'``, ``rtl/dpd_correlator.sv`` line 148). The release 1.4 runs set the
  same mutant aside by rule, and the ECO's run, which reads the copy under
  ``build/eco1``, drew it. It cannot show at the ports: a DSP reset sets
  ``freeze`` (``rtl/dpd_cdc.sv``, the commit register), no sample accumulates
  while ``freeze`` is set (``rtl/dpd_update.sv``), and only a commit clears
  it, which clears the accumulators at the same edge. A trial step of the
  saturation test that resets the DSP domain halfway through a live window,
  checks the coefficients after a window's time and again after a commit and
  an update passed on the patched RTL and on the mutant alike. On a copy whose
  reset also left ``freeze`` clear it stopped with ``MISMATCH at 38524000 ps:
  READBACK_0 03243cdc with the reset's settings, after a DSP reset in a live
  window, expected 00000000``. That step is not in the released patch, and the
  reasoning above is not a formal proof. The mutant stays listed.
- As in release 1.4: the scan test simulates shift only, power, drop and SRAM
  timing are estimates, and there is one RC model.

Every figure above is quoted in ``2026-12-21-release-1.5-eco1-lines.txt``,
generated by ``scripts/record_lines.py --variant eco1`` from the ECO's build
folder after the hand-off, but three: the release 1.4 figures, which its own
lines files carry (its ``ring_out`` hold of +51.1 ps read from that run's
``report.json``), the ``--release`` verdict and the hand-off's first stop,
which are quoted above from their logs.
