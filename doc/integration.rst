Ballarat-DPD integration
========================

Ballarat-DPD is hardened as one flat ASAP7 macro of 195.642 by 123.66 um, and
the chip places four copies of it, one per DAC port. ``make handoff`` builds
the views that you need to place and time it from the final routed database
into ``build/handoff``, with the accumulator loop report, then reads each of
them back. On the build of the release sign-off of commit 166858c it took 13
minutes. The ports, the ring
protocol and the register map are given in the interface document.

Views
-----

======================================  ============  =================  ===============================================
File                                    View          Corner             Contents
======================================  ============  =================  ===============================================
``ballarat_dpd.gds``                    layout        every corner       the final merged GDS, top cell ``ballarat_dpd``
``ballarat_dpd.lef``                    abstract      every corner       ``CLASS BLOCK``, pins and obstructions
``ballarat_dpd_SS.lib``                 timing model  SS, 0.63 V, 100 C  functional mode, library ``ballarat_dpd_SS``
``ballarat_dpd_FF.lib``                 timing model  FF, 0.77 V, 0 C    functional mode, library ``ballarat_dpd_FF``
``ballarat_dpd.v``                      netlist       every corner       logic cells, SRAMs and the lockup latch
``ballarat_dpd_SS.spef``                parasitics    SS, kit RC model   every routed net of the netlist
``ballarat_dpd_FF.spef``                parasitics    FF, kit RC model   every routed net of the netlist
``ballarat_dpd_func.sdc``               constraints   SS                 the functional constraints as read
``ballarat_dpd_shift.sdc``              constraints   SS                 the scan shift constraints as read
``ballarat_dpd_accumulator_loops.txt``  report        SS and FF          the accumulator loops alone
======================================  ============  =================  ===============================================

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

The netlist leaves out the tap, fill and decap cells, none of which has a
signal pin, and has no supply connections, so it serves timing and
simulation. In ``make handoff`` on the layout of the release sign-off of
commit 166858c it held 55,587 instances and left out 75,300. Its net names are those
of both SPEF files.

The two SPEF files are copies of the SS and FF parasitics that the sign-off
run extracted from the final layout, and the timing models are written from
them, so you time the block on the wires that it was signed off with. The
ASAP7 extraction rules hold a single RC model, which the sign-off uses at
every corner. Both files therefore carry the same wires and the same RC
model, and they differ only in their name, which gives the corner of the cell
libraries that you time them with. No RC corner (Cmax or Cmin) is covered. In
release 1.0 the hand-off extracted both files afresh from the final layout
with the same rules, and the model and read-back figures below come from
those files.

The two constraints files are the functional and the scan shift mode as the
timer reads them on the final layout with the SS parasitics, written back with
no line that sources a file. Each port delay refers to the clock pin of the
register nearest the mean clock arrival at SS (``-reference_pin``). At FF the
repository's constraints may pick another register of the same group. Scan
enable is held low by case analysis in the functional mode and high in shift.

Note that with ``scan_en`` held high, OpenSTA passes no clock edge through the
kit's clock gate (``ICGx1``), because the Liberty view puts a ``when``
condition on its clock arcs. The registers behind the six clock gates (the
correlators' accumulators, the update unit's hold registers and the capture
unit) then go untimed in shift, 736 endpoints in all. The block's sign-off and
the read-back below take the condition off those arcs in a run-time copy of
the kit's register views, so do the same when you time shift.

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

Every port register of ``clk`` is clocked within 9.0 ps of the mean arrival
of those registers at SS, and every one of ``ring_clk`` within 1.6 ps,
against the specification's 30 ps (full sign-off of commit 0b6ccdd, whose
layout the release sign-off of commit 166858c rebuilt byte for byte). From
the earliest to the latest port register, the project's port clock report in
the release run read 17.6 ps for ``clk`` and 3.0 ps for ``ring_clk``.

Because the model's arcs start at the block's clock pins, your top's clock
tree must allow for the block's insertion delay, which the clock tree path
arcs give. The figures below come from the models that ``make handoff`` wrote
from the layout of the release sign-off of commit 166858c. Insertion delays are
for a rising edge at zero input slew. Clock to output is taken at 5 fF with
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
netlist, the SPEF and the functional constraints file, the same ``make
handoff`` run gave a worst setup slack of +14.5 ps at SS and a worst hold
slack of +5.0 ps at FF. With the shift constraints it gave +4,579.9 ps and
+20.4 ps at SS, +4,738.2 ps and +5.0 ps at FF. The release sign-off of commit 166858c read hold at FF as +5.6 ps at
``scan_in[0]`` and +13.3 ps inside the block, and its other figures are in its
run record.

Accumulator loops
-----------------

Each correlator's accumulator adds, saturates and clears in one cycle, and
these loops set the clock. ``make handoff`` reports them alone in
``ballarat_dpd_accumulator_loops.txt``, from the layout and the parasitics
that the sign-off read, with its derates and uncertainty. The report finds
all 320 accumulator data pins that the RTL gives (four correlators, I and Q,
40 bits), checks that each is timed by an ordinary check and that no
constraint names a loop object, and ends with PASS only when every loop meets
setup and hold. In the release sign-off of commit 166858c it gave the
following (``runs/ballarat_dpd_accumulator_loops.txt`` holds a short copy).

==========  ====  ===============  ==============  ==========  =====  ==========
Correlator  Part  Setup at SS, ps  Hold at FF, ps  Exceptions  Cells  SLVT share
==========  ====  ===============  ==============  ==========  =====  ==========
0           I     +152.5           +52.2           0           285    4.2%
0           Q     +125.9           +51.2           0           282    1.1%
1           I     +175.8           +41.7           0           296    4.4%
1           Q     +176.8           +53.9           0           299    2.7%
2           I     +152.0           +42.7           0           293    8.2%
2           Q     +134.8           +42.8           0           287    5.9%
3           I     +123.5           +47.6           0           283    8.8%
3           Q     +130.9           +48.9           0           286    7.0%
==========  ====  ===============  ==============  ==========  =====  ==========

The 2,311 cells of the loops are 122 SLVT (5.3%) and 2,189 LVT, and none is
RVT. Timing that involves no SRAM, as here, rests on the kit's SS and FF
views alone.

Timing exceptions
-----------------

The specification, section Timing exceptions, lists every exception of the
block's constraints with its reason. Those that describe the block's
surroundings must be repeated in your chip's constraints for each copy. The
crossings between the block's two clocks and the layout's scan enable path
stay inside the block.

===============================  ================================  ==============================================
Exception                        In the timing models              In your chip's constraints
===============================  ================================  ==============================================
``scan_en`` held low by case     ``scan_en`` and ``scan_out``      Hold each copy's ``scan_en`` low by case
analysis                         have no arcs                      analysis in your functional mode, and high
                                                                   while the chains shift.
Reset bound on ``rst_n`` and     a setup arc against the reset's   Cut the hold check of each reset pin, as the
``ring_rst_n``                   own clock, from the bound of one  block does. Each reset enters a two-flop
                                 DSP period, and no hold arc       synchronizer, so the setup arc only keeps its
                                                                   wire short, and the block relies on the reset
                                                                   width of the interface document.
Crossings between ``clk`` and    not modelled, since the crossing  Nothing, when you time the block from its
``ring_clk``                     paths lie inside the block,       models. When you time it flat, keep the bound
                                 apart from the scan inputs'       of one DSP period and the hold cut between the
                                                                   clocks that reach each copy's ``clk`` and
                                                                   ``ring_clk``. An asynchronous clock group in
                                                                   their place would leave these paths unbounded.
Scan input budget in the         setup and hold arcs of            Meet the arcs. The block was signed off with
functional mode                  ``scan_in`` against both clocks,  ``scan_in`` arriving from 0 to 444 ps after
                                 without the crossing bound, so    the mean clock arrival, against each clock.
                                 tighter than sign-off
Scan enable path (layout only)   none                              Nothing.
===============================  ================================  ==============================================

Hold at ``scan_in[0]`` is the block's smallest, at +5.6 ps at FF in the release
sign-off of commit 166858c, so the earliest arrival of 0 ps matters there. In
scan shift the block's own constraints bound each reset and each crossing by
one shift period (10 ns).

Power and IR drop
-----------------

The sign-off's power analysis gives the block 74.2 mW at the typical corner
(TT, 0.7 V) in the functional mode. It takes its activity from the sustained
workload run of the testbench (``test=workload``) with ``clk`` at 0.889 ns,
simulated without cell delays, so glitch power is left out. The figures
below are from the release sign-off of commit 166858c.

=========================================  ==========
Part                                       Power (mW)
=========================================  ==========
Sequential cells                           12.87
Combinational logic                        13.44
Clock network                              3.67
SRAMs, from their Liberty view             16.25
SRAMs, 4 mW estimate for each of seven     28.00
Total                                      74.22
=========================================  ==========

The SRAM's Liberty view is the kit's typical one only, and its power is not
a measured figure. The sign-off therefore adds the specification's estimate
of 4 mW to each SRAM instance on top of its Liberty power, and power and drop
are estimates. In that run the five alignment SRAMs drew 3.18 to 3.21 mW
each from their Liberty view, and the two capture SRAMs 0.13 mW each, nearly
all of it leakage. Internal, switching and leakage power add up to 46.22 mW,
which is the total without the 28 mW estimate.

Static drop was analysed with ideal supplies at the 18 M7 pin straps of each
rail, every instance drawing its share of the 74.2 mW and every SRAM its
Liberty power plus 4 mW.

=====  ============  ==============  ==========================================
Rail   Worst drop    Share of 0.7 V  Place
=====  ============  ==============  ==========================================
VDD    3.52 mV       0.50%           ``sram_clock_buffer_3``, (132.06, 42.93) um
VSS    3.40 mV       0.49%           ``sram_clock_buffer_3``, (132.06, 42.66) um
=====  ============  ==============  ==========================================

The specification's limit of 2.5% per rail covers the whole static drop from
the chip's supply to the cells, and the drop of your grid down to the block's
M7 straps adds to the figures above. The block takes 0.50% on VDD and 0.49%
on VSS in the release sign-off of commit 166858c, about a fifth of the limit.
That leaves about 2.0 points of the 2.5% (14 mV of 0.7 V) on each rail for
your grid.

SRAMs
-----

The block holds seven 256 by 64 single-port SRAMs (the kit's
``fakeram_256x64``), each 16.72 by 42.0 um with all its pins on M4 along one
edge. The block's constraints derate their typical timing view by 10% early
and late, twice the derate of the other cells. Positions are the lower left
corners in the final DEF, and the clock lead is how far each SRAM's clock pin
is ahead of the mean clock of the registers that drive it, from the layout's
report on its routed and extracted database. Both come from the layout of the
release sign-off of commit 166858c.

====================================  ==========================  =================  ===========  ===================
Instance                              Role                        Position (um)      Orientation  Clock lead, SS / FF
====================================  ==========================  =================  ===========  ===================
``u_align.g_term[0].u_buffer.u_ram``  alignment buffer, term 0    (44.550, 1.104)    R0           93.5 / 58.8 ps
``u_align.g_term[1].u_buffer.u_ram``  alignment buffer, term 1    (61.398, 1.104)    MY           99.4 / 64.6 ps
``u_align.g_term[2].u_buffer.u_ram``  alignment buffer, term 2    (96.174, 1.104)    R0           102.4 / 68.1 ps
``u_align.g_term[3].u_buffer.u_ram``  alignment buffer, term 3    (113.022, 1.104)   MY           88.0 / 52.8 ps
``u_align.u_xbuffer.u_ram``           alignment buffer, x         (147.798, 1.104)   R0           142.1 / 84.3 ps
``u_capture.u_xmem.u_ram``            capture of the aligned x    (128.034, 80.544)  MY           82.0 / 54.8 ps
``u_capture.u_obsmem.u_ram``          capture of the observation  (162.810, 80.544)  R0           136.6 / 84.9 ps
====================================  ==========================  =================  ===========  ===================

An SRAM in R0 has its pins on its west edge, and one in MY on its east edge.
Terms 1 and 2, term 3 and the x buffer, and the two capture SRAMs face each
other across channels of 18.056 um, and term 0 faces west into the logic.
The specification asks for a lead of at least 45 ps at FF. Each SRAM clock
pin is driven off the ``clk`` tree by a cell of its own, a buffer for an
alignment SRAM and a copy of the capture clock gate, with the same enable,
for a capture SRAM.

Resets
------

Each copy has two active-low asynchronous reset inputs, ``rst_n`` for the DSP
domain on ``clk`` and ``ring_rst_n`` for the ring node on ``ring_clk``, and
each passes through a two-flop synchronizer inside the block. Hold each low for
at least 12 ns, three ``ring_clk`` periods, so that the other domain sees it.
You can apply either alone while the other domain runs.

A DSP reset takes hold at the second ``clk`` edge after the one that first
samples ``rst_n`` low, and lasts up to the edge after the one that first
samples it high. The block takes ``x_in`` and ``obs_in`` transfers at every
edge outside that span and at none inside it. When the reset takes hold it
drops every sample in flight, the two taken after ``rst_n`` was first sampled
low included, and ``y_out_valid`` stays low until the first sample taken after
the reset leaves, 8 cycles later. The block comes out with freeze set, zero
coefficients and its settings at their reset values, so you must commit and
load again. The ring node keeps serving throughout. ``STATUS`` shows
``dsp_in_reset`` while the reset lasts and ``dsp_reset`` until you clear it,
and commands are refused while ``dsp_in_reset`` is set. The capture memories
keep their words, so a capture that the reset cut short holds new words up to
the cut and the words of the capture before it after the cut.

A ring reset takes hold at the second ``ring_clk`` edge after the one that
first samples ``ring_rst_n`` low and returns the register file to its reset
values. The node finishes a frame whose header it has already sent and drops
any other frame, so the next copy in the ring sees a whole frame or none, and
after the reset it takes a word as a header only when its frame bit is high.
The DSP domain keeps running with its settings and coefficients. A command
that the DSP domain took before it saw the ring reset still takes effect, but
its answer is lost.

The specification, section Resets of one domain, gives the edges at which each
port stops and starts and what each reset keeps.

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
(``ballarat_dpd_shift.sdc``), which run both clocks at 10 ns, and note the
clock gates' arcs (section Views).

Scan chains
-----------

Every register is a mux-D scan cell, and the layout stitches the cells into
eight chains by location. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The figures below come from the scan report of the layout of
the release sign-off of commit 166858c.

=====  ======  ==================================================  =================  ===================
Chain  Length  Clock domains                                       Lockup latch       Ports
=====  ======  ==================================================  =================  ===================
0      911     534 ``ring_clk`` cells, then 377 ``clk`` cells      ``scan_lockup_0``  ``scan_in[0]``,
                                                                                      ``scan_out[0]``
1      911     ``clk``                                             none               ``scan_in[1]``,
                                                                                      ``scan_out[1]``
2      910     ``clk``                                             none               ``scan_in[2]``,
                                                                                      ``scan_out[2]``
3      910     ``clk``                                             none               ``scan_in[3]``,
                                                                                      ``scan_out[3]``
4      910     ``clk``                                             none               ``scan_in[4]``,
                                                                                      ``scan_out[4]``
5      910     ``clk``                                             none               ``scan_in[5]``,
                                                                                      ``scan_out[5]``
6      910     ``clk``                                             none               ``scan_in[6]``,
                                                                                      ``scan_out[6]``
7      910     ``clk``                                             none               ``scan_in[7]``,
                                                                                      ``scan_out[7]``
=====  ======  ==================================================  =================  ===================

The chains hold all 7,282 registers, the 534 of ``ring_clk`` at the head of
chain 0. ``scan_lockup_0`` is a latch (``DLLx1_ASAP7_75t_L``) on ``ring_clk``
between the last ``ring_clk`` cell and the first ``clk`` cell of chain 0. It
is open while ``ring_clk`` is low, so a bit reaches the ``clk`` cell half a
period after the ``ring_clk`` edge that launched it. Each synchronizer's two stages sit next to each other in a
chain, so no chain ends on a first stage. ``scan_out[n]`` is the AND of the
chain's last cell and ``scan_en``.

The ASAP7 scan cell has an inverting output only, and each cell's output
drives the next cell's scan input, so a chain inverts a bit once per cell. A
bit leaves chains 0 and 1 inverted and chains 2 to 7 as it went in. Shift
with ``scan_en`` high and both clocks at 10 ns in phase. The project's scan
shift simulation in the same ``make signoff`` run shifted 1,211 cycles through
the final netlist in this way and found every chain at its length. In the
shift mode the release sign-off of commit 166858c gave a worst setup slack of
+4.57 ns at SS and a worst hold slack of +5.6 ps at FF, at ``scan_in[0]``.

Checks
------

``make handoff`` reads every view back, each in a session of its own, and
fails at the end when any read-back failed. It checks the following:

- The GDS is compared byte for byte with the final merged GDS.
- The abstract is read in OpenROAD. Its class, its size against the final
  layout's die, its 186 signal pins, the supply pins on M7 alone and the
  obstructions on M1 to M7 (none on M8 or M9) are checked.
- Each timing model is read in OpenSTA. Every port must have its arcs (setup
  and hold at inputs, clock to output at outputs, insertion at the clocks),
  and a small top that instantiates the block times its clock to output. The
  FF model must be faster than the SS model in clock to output and minimum
  period, which a model written with both corners loaded is not.
- The netlist is read in OpenSTA at each corner with the kit's cell
  libraries, once with each mode's constraints. Every instance must have a
  Liberty view, each constraints file must name no file of the machine, read
  without a warning and pass ``check_setup`` with no unconstrained endpoint,
  and every driver with a load must have extracted wires in the SPEF.
- The accumulator loop report must find every accumulator register of the
  design in the layout, with its loop timed by an ordinary check, no
  exception on it, and positive setup and hold slack (section Accumulator
  loops).
- The ports of the abstract, the netlist and both models must agree in name
  and direction.

OpenSTA's ``report_lib_cell`` crashes on the models' clock tree path arcs,
which have no related pin, so the check lists the ports and arcs itself.

Not checked by the target: the GDS against the abstract beyond the byte
comparison, the netlist against the GDS (LVS is part of the block's
sign-off), the SPEF against a second extractor, and the models against flat
timing of a top.
