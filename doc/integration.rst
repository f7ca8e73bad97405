Ballarat-DPD integration
========================

Ballarat-DPD is hardened as one flat ASAP7 macro of 195.642 by 123.66 um, and
the chip places four copies of it, one per DAC port. ``make handoff`` builds
the views that you need to place and time it from the final routed database
into ``build/handoff``, with the accumulator loop report, then reads each of
them back. It needs the sign-off run of that database, whose parasitics it
ships, and stops when the run read another layout. On the build of the
release sign-off of commit 8066b4b it took 8 minutes. The ports, the
ring protocol and the register map are given in the interface document.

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
``ballarat_dpd_SS.spef``                parasitics    SS, kit RC model   the sign-off's own, every routed net
``ballarat_dpd_FF.spef``                parasitics    FF, kit RC model   the sign-off's own, every routed net
``ballarat_dpd_func.sdc``               constraints   SS                 the functional constraints as read
``ballarat_dpd_shift.sdc``              constraints   SS                 the scan shift constraints as read
``ballarat_dpd_accumulator_loops.txt``  report        SS and FF          the accumulator loops alone
======================================  ============  =================  ===============================================

Each timing model is written in a session of its own, with only its corner's
cell libraries loaded, from the sign-off run's parasitics of that corner (the
shipped SPEF) and a copy of the functional constraints without the
``set_driving_cell`` lines. The model would otherwise count the driver of the
clock port into every arc. Both models name the cell ``ballarat_dpd``. Each
clock to output arc stands twice, and the group with an ``sdf_cond`` holds the
early time, so OpenSTA takes that group for hold and the other for setup. The
arcs count from the block's clock pins and include the block's clock tree,
which the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``
and ``ring_clk`` give. The setup, hold and clock to output arcs carry the 5%
derates of the functional constraints (the clock tree path arcs do not), so
set the top's derate on the block's cell to 1.0 to avoid counting them twice.
Exceptions that name an end point, which are the crossings between the two
clocks, are left out of the models. No path from or to a port crosses the
clocks, so leaving them out changes no port arc.

The netlist leaves out the tap, fill and decap cells, none of which has a
signal pin, and has no supply connections, so it serves timing and
simulation. In the ``make handoff`` of the release sign-off of commit
8066b4b it held 55,344 instances and left out 75,612. Its net names are those
of both SPEF files.

The two SPEF files are byte copies of the SS and FF parasitics that the
sign-off run extracted from the final layout, and the timing models are
written from them, so you time the block on the wires that it was signed off
with. The ASAP7 extraction rules hold a single RC model, which the sign-off
uses at every corner. Both files therefore carry the same wires and the same
RC model, and they differ only in their name, which gives the corner of the
cell libraries that you time them with. No RC corner (Cmax or Cmin) is
covered. Release 1.0 shipped files that the hand-off had extracted afresh
without via resistance, and those read 5 ps less setup than the sign-off.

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

In the functional mode ``clk`` runs at 889 ps (1.125 GHz) and ``ring_clk`` at
4.0 ns, and the two are asynchronous. Both have 27 ps of setup and 8 ps of
hold uncertainty. The port delays below are those of the functional
constraints. Each counts from the mean clock arrival at the block's port
registers of its clock, as the specification derives in section Port
budgets. Each scan port is timed against the clock of the scan cell at its end
of the chain only, so no path from or to a port crosses the clocks.

==================================  ============  ==========================  =========
Ports                               Clock         Delay outside, max          Delay, min
==================================  ============  ==========================  =========
``x_in_*``                          ``clk``       input 400 ps                0
``obs_in_*``                        ``clk``       input 445 ps                0
``y_out_*``                         ``clk``       output 578 ps               0
``ring_in_*``                       ``ring_clk``  input 1.6 ns                0
``ring_out_*``                      ``ring_clk``  output 1.6 ns               0
``scan_in[0]``                      ``ring_clk``  input 2.0 ns                0
``scan_in[1]`` to ``scan_in[7]``    ``clk``       input 444 ps                0
``scan_en``, ``scan_out``           none          none, ``scan_en`` held low  none
``rst_n``, ``ring_rst_n``           own clock     bound of 889 ps             no hold
==================================  ============  ==========================  =========

In scan shift both clocks run at 10 ns as one synchronous pair. Every port
then has 5 ns outside the block, half the shift period, with a minimum of 0,
against the clock given above, and ``scan_en`` and ``scan_out`` have it
against ``clk``. The resets are bounded by one shift period.

The skew at the port registers is the largest distance of a port register's
clock arrival from the mean arrival of the port registers of its clock, and
the specification allows 30 ps. The release sign-off of commit 8066b4b gives
it as 5.0 ps (``port_skew``, the largest over both clocks and the SS, TT and
FF corners). Its clock check and the project's port clock report (column
``off mean``) give the following on the same layout and parasitics.

======  ===================  ========================  ===================  ========================
Corner  ``clk``, sign-off    ``ring_clk``, sign-off    ``clk``, report      ``ring_clk``, report
======  ===================  ========================  ===================  ========================
SS      3.5 ps               1.2 ps                    3.4 ps               0.8 ps
TT      4.5 ps               1.2 ps                    4.9 ps               0.9 ps
FF      5.0 ps               1.1 ps                    5.6 ps               1.0 ps
======  ===================  ========================  ===================  ========================

The report takes each arrival midway between early and late and counts 99
port registers of ``clk``, where the sign-off counts 106, so the two differ
by up to 0.6 ps.

Because the model's arcs start at the block's clock pins, your top's clock
tree must allow for the block's insertion delay, which the clock tree path
arcs give. The figures below come from the models that the ``make handoff``
of the release sign-off of commit 8066b4b wrote. Insertion delays are for a
rising edge at zero input slew. Clock to output is taken at 5 fF with
propagated clocks, in the small top of the model read-back.

============================================  ================  ================
Figure                                        SS                FF
============================================  ================  ================
``clk`` insertion, earliest to latest         134 to 284 ps     85 to 180 ps
``ring_clk`` insertion, earliest to latest    94 to 109 ps      58 to 66 ps
Clock to output, ``y_out_*``                  384 to 479 ps     237 to 287 ps
Clock to output, ``ring_out_*``               229 to 278 ps     125 to 146 ps
Minimum period of ``clk``                     863.4 ps          501.3 ps
Minimum period of ``ring_clk``                950.7 ps          487.2 ps
============================================  ================  ================

The earliest ``clk`` sinks are the SRAM clock pins, which are clocked ahead of
the registers (the specification, section SRAM clocks).

The same ``make handoff`` read the netlist back with the shipped SPEF and
each mode's shipped constraints, one session for each mode and corner, and
set its worst slacks beside those of the sign-off in
``work/readback_summary.txt``.

======  ======  ===================  ==================  ==================  =================
Mode    Corner  Setup, read back     Setup, sign-off     Hold, read back     Hold, sign-off
======  ======  ===================  ==================  ==================  =================
func    SS      +25.7 ps             +25.7 ps            +29.8 ps            +29.8 ps
func    FF      +165.1 ps            +165.9 ps           +13.3 ps            +13.3 ps
shift   SS      +4,726.3 ps          +4,725.9 ps         +29.8 ps            +29.8 ps
shift   FF      +4,843.9 ps          +4,843.1 ps         +13.3 ps            +13.3 ps
======  ======  ===================  ==================  ==================  =================

The read-back equals the sign-off in hold at both corners in both modes, and
in setup at SS in the functional mode. Setup differs by 0.4 ps at SS in shift
and by 0.8 ps at FF in each mode, on paths far from any limit. The summary
lists the two differences of 0.8 ps, which are over its tolerance of 0.5 ps,
with their endpoints (``y_out_data[22]`` in the functional mode and
``u_error.observation_valid`` in shift). Both come from the port delays'
reference register. The shipped constraints name the register that the
write-back picked on the SS wires, while the sign-off picks the register
nearest the mean at each corner (``g_corr[3].u_correlator.qq_low[10]`` at FF
for ``y_out_data[22]``), and the two clock arrivals differ by up to 0.8 ps.

Accumulator loops
-----------------

Each correlator's accumulator adds, saturates and clears in one cycle, and
these loops set the clock. ``make handoff`` reports them alone in
``ballarat_dpd_accumulator_loops.txt``, from the layout and the parasitics
that the sign-off read, with its derates and uncertainty. The report finds
all 320 accumulator data pins that the RTL gives (four correlators, I and Q,
40 bits), checks that each is timed by an ordinary check and that no
constraint names a loop object, and ends with PASS only when every loop meets
setup and hold. In the ``make handoff`` of the release sign-off of commit
8066b4b it gave the following, and
``runs/ballarat_dpd_accumulator_loops.txt`` holds a short copy.

==========  ====  ===============  ==============  ==========  =====  ==========
Correlator  Part  Setup at SS, ps  Hold at FF, ps  Exceptions  Cells  SLVT share
==========  ====  ===============  ==============  ==========  =====  ==========
0           I     +188.0           +50.8           0           289    3.1%
0           Q     +188.6           +51.5           0           282    3.2%
1           I     +159.4           +43.3           0           292    2.4%
1           Q     +203.9           +50.1           0           295    6.4%
2           I     +158.3           +41.3           0           288    8.0%
2           Q     +141.2           +44.3           0           289    6.9%
3           I     +125.0           +45.6           0           282    10.6%
3           Q     +116.8           +48.5           0           285    6.3%
==========  ====  ===============  ==============  ==========  =====  ==========

The 2,302 cells of the loops are 135 SLVT (5.9%) and 2,167 LVT, and none is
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
Crossings between ``clk`` and    not modelled, since every         Nothing, when you time the block from its
``ring_clk`` in the functional   crossing path lies inside the     models. When you time it flat, keep the bound
mode                             block and no port path crosses    of one DSP period and the hold cut between the
                                 the clocks                        clocks that reach each copy's ``clk`` and
                                                                   ``ring_clk``. An asynchronous clock group in
                                                                   their place would leave these paths unbounded.
Scan input budget in the         setup and hold arcs of each       Meet the arcs. The block was signed off with
functional mode                  ``scan_in`` against one clock,    ``scan_in[0]`` arriving from 0 to 2,000 ps
                                 ``ring_clk`` for ``scan_in[0]``   after the mean ``ring_clk`` arrival, and
                                 and ``clk`` for the others        ``scan_in[1]`` to ``scan_in[7]`` from 0 to
                                                                   444 ps after the mean ``clk`` arrival.
Shift clocks in phase, with a    none, since the models describe   Time each copy's ``clk`` and ``ring_clk`` as
named hold cut from              the functional mode only          one clock, in phase, while the chains shift.
``ring_clk`` into the D pins of                                    Keep the hold cut from ``ring_clk`` into the D
243 DSP-side receiving                                             pins of the registers named in
registers                                                          ``ring_receivers`` of the shift constraints,
                                                                   or time hold there, knowing that it can show
                                                                   misses that ``scan_en`` makes harmless.
Scan enable path (layout only)   none                              Nothing.
===============================  ================================  ==============================================

In scan shift the block's own constraints bound each reset by one shift
period (10 ns) and time every other path between the clocks in full, the
lockup latch's included, apart from the hold cut above.

The hold slack at each scan input and the earliest arrival that it allows are
given below, from ``work/readback_summary.txt`` of the same ``make
handoff``. The earliest arrival is the minimum input delay of 0 less the hold
slack, counted from the mean arrival of the port's clock at that corner, so a
negative figure is a time before the mean arrival. The figures are those of
the functional mode, and the shift mode gives the same to 0.1 ps.

==============  ============  ==============  ==============  ==================  ==================
Port            Clock         Hold at FF, ps  Hold at SS, ps  Earliest at FF, ps  Earliest at SS, ps
==============  ============  ==============  ==============  ==================  ==================
``scan_in[0]``  ``ring_clk``  +28.7           +68.0           -33.8               -78.0
``scan_in[1]``  ``clk``       +37.4           +90.1           -50.6               -110.6
``scan_in[2]``  ``clk``       +25.1           +62.2           -38.2               -82.7
``scan_in[3]``  ``clk``       +30.0           +74.1           -43.1               -94.6
``scan_in[4]``  ``clk``       +32.2           +77.2           -45.4               -97.7
``scan_in[5]``  ``clk``       +36.0           +88.0           -49.2               -108.5
``scan_in[6]``  ``clk``       +34.6           +84.3           -47.8               -104.8
``scan_in[7]``  ``clk``       +31.9           +77.0           -45.1               -97.5
==============  ============  ==============  ==============  ==================  ==================

These figures time the shipped constraints, whose reference registers are
fixed. The scan timing report (``make report_scan_timing``) times the
repository's constraints, which choose the reference register afresh in each
session, so its hold figures at FF differ from these by up to 0.6 ps.

Power and IR drop
-----------------

The sign-off's power analysis gives the block 74.1 mW at the typical corner
(TT, 0.7 V) in the functional mode. It takes its activity from the sustained
workload run of the testbench (``test=workload``) with ``clk`` at 0.889 ns,
simulated without cell delays, so glitch power is left out. The figures
below are from the release sign-off of commit 8066b4b.

=========================================  ==========
Part                                       Power (mW)
=========================================  ==========
Sequential cells                           12.85
Combinational logic                        13.46
Clock network                              3.59
SRAMs, from their Liberty view             16.25
SRAMs, 4 mW estimate for each of seven     28.00
Total                                      74.15
=========================================  ==========

The SRAM's Liberty view is the kit's typical one only, and its power is not
a measured figure. The sign-off therefore adds the specification's estimate
of 4 mW to each SRAM instance on top of its Liberty power, and power and drop
are estimates. In that run the five alignment SRAMs drew 3.18 to 3.21 mW
each from their Liberty view, and the two capture SRAMs 0.13 mW each, nearly
all of it leakage. Internal, switching and leakage power add up to 46.15 mW,
which is the total without the 28 mW estimate.

Static drop was analysed with ideal supplies at the 18 M7 pin straps of each
rail, every instance drawing its share of the 74.1 mW and every SRAM its
Liberty power plus 4 mW.

=====  ============  ==============  ==========================================
Rail   Worst drop    Share of 0.7 V  Place
=====  ============  ==============  ==========================================
VDD    3.64 mV       0.52%           ``sram_clock_buffer_3``, (132.06, 42.93) um
VSS    3.53 mV       0.50%           ``clkbuf_leaf_4_clk``, (14.69, 51.84) um
=====  ============  ==============  ==========================================

The specification's limit of 2.5% per rail covers the whole static drop from
the chip's supply to the cells, and the drop of your grid down to the block's
M7 straps adds to the figures above. The block takes 0.52% on VDD and 0.50%
on VSS in the release sign-off of commit 8066b4b, about a fifth of the limit.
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
report on its routed and extracted database after the ECO. Both come from
the layout that the release sign-off of commit 8066b4b rebuilt.

====================================  ==========================  =================  ===========  ===================
Instance                              Role                        Position (um)      Orientation  Clock lead, SS / FF
====================================  ==========================  =================  ===========  ===================
``u_align.g_term[0].u_buffer.u_ram``  alignment buffer, term 0    (44.550, 1.104)    R0           128.2 / 82.4 ps
``u_align.g_term[1].u_buffer.u_ram``  alignment buffer, term 1    (61.398, 1.104)    MY           115.2 / 68.4 ps
``u_align.g_term[2].u_buffer.u_ram``  alignment buffer, term 2    (96.174, 1.104)    R0           113.8 / 68.1 ps
``u_align.g_term[3].u_buffer.u_ram``  alignment buffer, term 3    (113.022, 1.104)   MY           103.3 / 60.6 ps
``u_align.u_xbuffer.u_ram``           alignment buffer, x         (147.798, 1.104)   R0           101.7 / 59.3 ps
``u_capture.u_xmem.u_ram``            capture of the aligned x    (128.034, 80.544)  MY           88.4 / 53.6 ps
``u_capture.u_obsmem.u_ram``          capture of the observation  (162.810, 80.544)  R0           88.9 / 53.8 ps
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
(``ballarat_dpd_shift.sdc``), which run both clocks at 10 ns as one
synchronous pair, and note the clock gates' arcs (section Views).

Scan chains
-----------

Every register is a mux-D scan cell, and the layout stitches the cells into
eight chains by location. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The figures below come from the scan report of the layout
that the release sign-off of commit 8066b4b rebuilt.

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
period after the ``ring_clk`` edge that launched it. Each synchronizer's two
stages sit next to each other in a chain, so no chain ends on a first stage.
``scan_out[n]`` is the AND of the chain's last cell and ``scan_en``.

The ASAP7 scan cell has an inverting output only, and each cell's output
drives the next cell's scan input, so a chain inverts a bit once per cell. A
bit leaves chains 0 and 1 inverted and chains 2 to 7 as it went in. Shift
with ``scan_en`` high and both clocks at 10 ns in phase. The project's scan
shift test (``make scan_shift``) shifts every chain of the final netlist in
this way with random functional inputs, once in phase and once with ``clk``
400 ps behind ``ring_clk``, and checks that each chain has its length.

The shift constraints time the lockup latch's paths like any other, and the
scan timing report (``make report_scan_timing``) lists them. On the layout
and parasitics of the release sign-off of commit 8066b4b it gave the
following in the shift mode.

==============================  ===============  ==============
Path                            Setup at SS      Hold at FF
==============================  ===============  ==============
Into ``scan_lockup_0``          +4,862.9 ps      +31.8 ps
Out of ``scan_lockup_0``        +4,971.3 ps      +4,909.7 ps
==============================  ===============  ==============

The same report gives the scan outputs in shift at least +4,786.7 ps of setup
at SS and +59.8 ps of hold at FF, and the scan inputs are given in section
Timing exceptions. In the shift mode the release sign-off of commit 8066b4b
gave a worst setup slack of +4.73 ns at SS and a worst hold slack of
+13.3 ps at FF, inside the block (the scan input of
``u_basis.buffer_terms[41]``).

Checks
------

``make handoff`` reads every view back, each in a session of its own, and
fails at the end when any read-back failed. It checks the following:

- The sign-off run must hold a summary that names the final layout by its
  hash, and its SS and FF parasitics must have been written between the
  layout and that summary. Otherwise the hand-off stops before it writes a
  view.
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
- The read-back's worst slacks are set beside the sign-off's in
  ``work/readback_summary.txt``, with each scan input's hold slack and
  earliest arrival. A figure that cannot be read fails, and a difference over
  0.5 ps is listed by name.

OpenSTA's ``report_lib_cell`` crashes on the models' clock tree path arcs,
which have no related pin, so the check lists the ports and arcs itself.

Not checked by the target: the GDS against the abstract beyond the byte
comparison, the netlist against the GDS (LVS is part of the block's
sign-off), the SPEF against a second extractor, and the models against flat
timing of a top.
