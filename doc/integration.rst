Ballarat-DPD integration
========================

Ballarat-DPD is hardened as one flat ASAP7 macro of 195.642 by 123.66 um, and
the chip places four copies of it, one per DAC port. ``make handoff`` builds
the views that you need to place and time it from the final routed database
into ``build/handoff``, then reads each of them back. It takes about three
minutes, and no session needs more than about 1.1 GB. The ports, the ring
protocol and the register map are given in the interface document.

Views
-----

==========================  ===============  =====================  ============================================
File                        View             Corner                 Contents
==========================  ===============  =====================  ============================================
``ballarat_dpd.gds``        layout           every corner           the final merged GDS, top cell
                                                                    ``ballarat_dpd``
``ballarat_dpd.lef``        abstract         every corner           ``CLASS BLOCK``, pins and obstructions
``ballarat_dpd_SS.lib``     timing model     SS, 0.63 V, 100 C      functional mode, library ``ballarat_dpd_SS``
``ballarat_dpd_FF.lib``     timing model     FF, 0.77 V, 0 C        functional mode, library ``ballarat_dpd_FF``
``ballarat_dpd.v``          netlist          every corner           logic cells, SRAMs and the lockup latch
``ballarat_dpd_SS.spef``    parasitics       SS, max RC             every routed net of the netlist
``ballarat_dpd_FF.spef``    parasitics       FF, min RC             every routed net of the netlist
``ballarat_dpd.sdc``        constraints      SS                     the functional constraints as read
==========================  ===============  =====================  ============================================

Each timing model is written in a session of its own, with only its corner's
cell libraries loaded, from the extracted wires and a copy of the functional
constraints without the ``set_driving_cell`` lines. The model would otherwise
count the driver of the clock port into every arc. Both models name the cell
``ballarat_dpd``. Each clock to output arc stands twice, and the group with
an ``sdf_cond`` holds the early time, so OpenSTA takes that group for hold and
the other for setup. The arcs count from the block's clock pins and include
the block's clock tree, which the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk`` and ``ring_clk`` give. The setup, hold
and clock to output arcs carry the 5% derates of the functional constraints
(the clock tree path arcs do not), so set the top's derate on the block's cell
to 1.0 to avoid counting them twice. Exceptions that name an end point, which
are the crossings between the two clocks, are left out of the models. A port
arc that they would relax is therefore tighter in the model than in sign-off.
Only the scan inputs, whose chains reach both clocks, have such paths.

The netlist leaves out the tap, fill and decap cells (74,281 instances, none
with a signal pin) and has no supply connections, so it serves timing and
simulation. It holds 54,652 instances. Its net names are those of both SPEF
files.

The ASAP7 extraction rules hold a single RC model, so the SS and FF parasitics
carry the same wires. They differ only in the last digit of a few values.

The constraints file is the functional mode as the timer reads it on the final
layout with the SS parasitics. Each port delay refers to the clock pin of the
register nearest the mean clock arrival at SS (``-reference_pin``). At FF the
repository's constraints may pick another register of the same group. Scan
enable is held low by case analysis.

Pins
----

Signal pins sit on the die edge, on M4 at the west and east edges and on M5 at
the south and north edges. Offsets are from the lower left corner of the
block.

=========  =====  =========================================================  ================
Edge       Layer  Ports                                                      Span (um)
=========  =====  =========================================================  ================
west       M4     ``x_in_data``, ``x_in_valid``, ``clk``, ``rst_n``          y 52.0 to 71.6
east       M4     ``y_out_data``, ``y_out_valid``                            y 52.6 to 71.1
south      M5     ``obs_in_data``, ``obs_in_valid``                          x 170.3 to 188.8
north      M5     ``ring_in_data``, ``ring_in_frame``, ``ring_clk``,         x 73.1 to 97.3
                  ``ring_rst_n``, ``scan_in``
north      M5     ``ring_out_data``, ``ring_out_frame``, ``scan_en``,        x 98.4 to 122.0
                  ``scan_out``
=========  =====  =========================================================  ================

The supply pins ``VDD`` and ``VSS`` are 18 vertical M7 straps each, 0.544 um
wide and 10.8 um apart, from y = 1.071 to 122.589 um. Each ``VSS`` strap lies
1.088 um west of a ``VDD`` strap. Connect the top's M8 grid to them with V7
vias. The abstract obstructs M1 to M7 over the whole block, so top wires cross
it on M8 and M9 only.

Clocks and port budgets
-----------------------

``clk`` runs at 889 ps (1.125 GHz) and ``ring_clk`` at 4.0 ns, and the two are
asynchronous. Both have 27 ps of setup and 8 ps of hold uncertainty. The port
delays below are those of the constraints file. Each counts from the mean
clock arrival at the block's registers, as the specification derives in
section Port budgets.

=============================  ============  ==================  =========
Ports                          Clock         Delay outside, max  Delay, min
=============================  ============  ==================  =========
``x_in_*``                     ``clk``       input 400 ps        0
``obs_in_*``                   ``clk``       input 445 ps        0
``y_out_*``                    ``clk``       output 578 ps       0
``ring_in_*``                  ``ring_clk``  input 1.6 ns        0
``ring_out_*``                 ``ring_clk``  output 1.6 ns       0
``scan_in``                    both          input 444 ps        0
``rst_n``, ``ring_rst_n``      own clock     bound of 889 ps     no hold
=============================  ============  ==================  =========

Because the model's arcs start at the block's clock pins, your top's clock
tree must allow for the block's insertion delay, which the clock tree path
arcs give. The figures below come from the models that ``make handoff`` wrote
from the layout of the last full sign-off in the runs table (clean rebuild,
ECO hold margin 12 ps with the scan inputs at 5 ps). Insertion delays are for
a rising edge at zero input slew. Clock to output is taken at 5 fF with
propagated clocks.

============================================  ================  ================
Figure                                        SS                FF
============================================  ================  ================
``clk`` insertion, earliest to latest         153 to 320 ps     100 to 209 ps
``ring_clk`` insertion, earliest to latest    92 to 106 ps      57 to 64 ps
Clock to output, ``y_out_*``                  442 to 520 ps     279 to 311 ps
Clock to output, ``ring_out_*``               225 to 281 ps     122 to 146 ps
Minimum period of ``clk``                     874.5 ps          512.1 ps
Minimum period of ``ring_clk``                979.8 ps          501.6 ps
============================================  ================  ================

The earliest ``clk`` sinks are the SRAM clock pins, which are clocked ahead of
the registers (the specification, section SRAM clocks). Read back with the
netlist, the SPEF and the constraints file, the same run gave a worst setup
slack of +14.5 ps at SS and a worst hold slack of +5.0 ps at FF. The
sign-off of the layout read hold at FF as +5.6 ps at ``scan_in[0]`` and
+13.3 ps inside the block, and its other figures are in its run record.

Resets and scan
---------------

Follow the interface document, section Integration notes, for the reset
width, the port drivers and loads, the latency and scan enable. In the models
``rst_n`` and ``ring_rst_n`` carry a setup arc against their own clock, from
the one-period bound of the functional constraints, and no hold arc, because
each enters a two-flop synchronizer.

The models describe the functional mode only. ``scan_en`` and ``scan_out``
have no arcs there, because scan enable is held low. To time scan shift, time
the block flat from the netlist and the SPEF with the shift constraints
(``constraints/shift.sdc``), which run both clocks at 10 ns.

Checks
------

``make handoff`` stops at the first view that fails to read back. It checks
the following:

- The GDS is compared byte for byte with the final merged GDS.
- The abstract is read in OpenROAD. Its class, its size against the final
  layout's die, its 186 signal pins, the supply pins on M7 alone and the
  obstructions on M1 to M7 (none on M8 or M9) are checked.
- Each timing model is read in OpenSTA. Every port must have its arcs (setup
  and hold at inputs, clock to output at outputs, insertion at the clocks),
  and a small top that instantiates the block times its clock to output. The
  FF model must be faster than the SS model in clock to output and minimum
  period, which a model written with both corners loaded is not.
- The netlist is read in OpenSTA at each corner with the kit's cell libraries.
  Every instance must have a Liberty view, the constraints file must read
  without a warning and pass ``check_setup``, and every driver with a load
  must have extracted wires in the SPEF.
- The ports of the abstract, the netlist and both models must agree in name
  and direction.

OpenSTA's ``report_lib_cell`` crashes on the models' clock tree path arcs,
which have no related pin, so the check lists the ports and arcs itself.

Not checked by the target: the GDS against the abstract beyond the byte
comparison, the netlist against the GDS (LVS is part of the block's
sign-off), the SPEF against a second extractor, the shift mode, and the models
against flat timing of a top.
