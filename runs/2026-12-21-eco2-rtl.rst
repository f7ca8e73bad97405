ECO 2's rtl check and the spare flip-flops' output nets
=======================================================

The full sign-off of ECO 2's metal-only layout (``make eco2_signoff``) passed
every check but ``rtl``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1828 s
         fail registers: 92 of 6166 registers' next states differ from the RTL: u_ring.ring_out_data[1], u_update.coefficient_saturated[0], u_update.coefficient_saturated[1], u_update.coefficient_saturated[2], u_update.coefficients[0] and 87 more
         fail macros: 2 of 450 macro inputs differ from the RTL: u_capture.u_xmem.u_ram/clk, u_capture.u_obsmem.u_ram/clk
         note: 3 registers of the final netlist have no partner: scan_lockup_0, sram_clock_gate_4, sram_clock_gate_5

The registers that differ are the three new flip-flops (``u_ring.clip_hold``,
``u_cdc.clip_hold``, ``u_update.held``) and every register that reads one of
them, directly or through ``u_update.stage_valid``: ``u_ring.ring_out_data[1]``,
the 84 coefficient bits and the three coefficient flags.

Cause
-----

The metal stage (``flow/eco2_metal.tcl``) used spare ``SDFHx1`` cells, which
keep their spare names and have only a QN output, and it named each QN net
after the register of the patched RTL. The rtl check takes a net that bears
a register's name for that register's value, as the trials below show, but
each of these nets carried the complement. The check therefore compared each new register with its
inverse, and each reader with a wrong input. The copies of the capture clock
gate that ``flow/sram_clocks.tcl`` adds lost their partner only as a
consequence: with the same cells and connections they pair again once the
names are right (table below). The logic itself is right. ``make
eco2_compare`` proves it equal to the patched synthesis, and the trial that
only renames the three nets passes the whole check.

The check ran on copies of the final DEF and netlist, each changed in one
respect, with ``--only rtl`` (``--only equiv,rtl`` for the second row). The
third copy renames the three QN nets. The fourth adds two inverters for each
flip-flop, one on D and one between the QN net and its readers, so that the
flip-flop stores the complement and the net with the register's name carries
its value. The copies were made in the build folder and are not kept.

===============================================  ===================  ===============  =================  ====
Final netlist                                    Registers            Macro inputs     Unpaired           rtl
===============================================  ===================  ===============  =================  ====
As built (QN nets ``u_ring.clip_hold`` etc.)     92 of 6166 differ    2 of 450 differ  3                  FAIL
As built, ``files.synth`` the patched synthesis  92 of 6166 differ    2 of 450 differ  3                  FAIL
QN nets renamed to names no RTL signal has       4404 of 6179 proved  450 of 450       ``scan_lockup_0``  PASS
Complement stored, QN nets carry the values      4404 of 6179 proved  450 of 450       ``scan_lockup_0``  PASS
Stage with ``REGISTER_n`` nets                   4404 of 6179 proved  450 of 450       ``scan_lockup_0``  PASS
===============================================  ===================  ===============  =================  ====

In each passing row the registers that are not proved are datapath
registers of ``u_basis``, ``u_filter``, ``u_error`` and the correlators, as in
the derivative's own sign-off (1775 compare points here, 1779 there), and the
64 random runs of 20,000 cycles found no difference. No new register and
no register that reads one is among them. ``files.synth`` does not change the
rtl check; with the patched synthesis there, ``equiv`` proved 6179 of 6179
registers of the layout's netlist equal to it, spares included.

Fix
---

The stage names each flip-flop's QN net ``REGISTER_n``
(``u_ring.clip_hold_n``, ``u_cdc.clip_hold_n``, ``u_update.held_n``), writes
the register names unchanged into ``eco2_registers.txt`` for the cone
comparison, and the crossing entry of the clip hold bit names the new nets.
``make LEVEL=ballarat_dpd_k3 LAYOUT_THREADS=4
build/k3_eco2/flow/results/final/ballarat_dpd_k3.gds``, on the derivative
rebuilt at eight threads (final DEF sha256 ee24228420afa6a1), gave a final DEF and netlist that differ from the earlier ones only in the
three net names. The stage's spare choice, wire lengths and paths report are
the same, and the cone comparison still ends with ``cones: all 6681
endpoints ... are proven equal``.

``signoff run signoff/ballarat_dpd_k3_eco2.toml -j 4 --only
rtl,equiv,crossings,structure,frozen,goals`` on that layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  crossings    12 of 12 items passed, 162 s
   PASS  frozen       6 of 6 items passed, 185 s
   PASS  rtl          7 of 7 items passed, 643 s
         note: not a full proof: 1775 of 19033 compare points rest on 20000 random cycles (g_corr[0].u_correlator.ii_high[10], g_corr[0].u_correlator.ii_high[11], g_corr[0].u_correlator.ii_high[12] and 1772 more)

The crossing item ``qualified/u_ring.clip_hold_n`` finds one crossing, as
the old entry did, and the run has 628 crossings as before. The ECO's goals
hold (0 cells added, removed, resized or moved, 73 nets rerouted of at most
80). ``goals`` itself ends in error, because the bench and die area figures
come from checks that this run left out.

Not run
-------

No full sign-off ran on the renamed layout. Gate simulation, timing, DRC and
LVS were not run again; the cells, wires and connections are those of the
layout that passed them, and only three net names differ.
