Ballarat-DPD integration
========================

Ballarat-DPD is hardened as one flat ASAP7 macro of 195.642 by 123.66 um, and
the chip places four copies of it, one per DAC port. ``make handoff`` builds
the views that you need to place and time it from the final routed database
into ``build/handoff``, with the accumulator loop report, then reads each of
them back. It needs a passing sign-off run of that database, whose parasitics it
ships, and stops before it writes a view when that run failed or read
another layout or other constraints (section Checks). On the build of the
release sign-off of commit 9ddc2f8 it took 8 minutes. The ports, the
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
``ballarat_dpd_shift.sdc``              constraints   SS                 the test mode (shift and capture) as read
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
9ddc2f8 it held 55,384 instances and left out 74,867. Its net names are those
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

The two constraints files are the functional and the test mode as the timer
reads them on the final layout with the SS parasitics and the kit's own cell
views, written back with no line that sources a file. Each port delay refers
to the clock pin of a reference register (``-reference_pin``), the register
of that clock whose arrival lies nearest the mean arrival over every register
of the clock, SRAMs and clock gates left out, on the SS wires. At FF the
repository's constraints, which pick the register afresh at each corner, may
name another. Scan enable is held low by case analysis in the functional mode
and is a timed input in the test mode.

Both files are written and read back with the kit's own register views. Do
not hold ``scan_en`` at 1 by case analysis when you time the test mode:
OpenSTA then passes no clock edge through the kit's clock gate (``ICGx1``),
whose Liberty view puts a ``when`` condition on its clock arcs, and the 736
registers behind the six clock gates go untimed.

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
constraints. Each counts from the clock arrival at the reference register of
its clock, the register nearest the mean arrival over every register of that
clock, as the specification gives in section Port budgets. Each scan port is
timed against the clock of the scan cell at its end of the chain only, so no
path from or to a port crosses the clocks.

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

The test mode covers both the shift and the capture of full scan. The tester
drives both clocks in phase at 10 ns, as one synchronous pair, in both
cycles. Every port then has 5 ns outside the block, half the test period,
with a minimum of 0, against the clock given above, and ``scan_en`` and
``scan_out`` have it against ``clk``. ``scan_en`` reaches every scan cell's
``SE`` pin and every clock gate's test enable within the cycle, and reaches
``scan_out`` through the output gates in two periods, so change ``scan_en``
at least one test period before you next compare ``scan_out``. The resets are
bounded by one test period.

The skew at the port registers is the largest distance of a port register's
clock arrival from the mean arrival over every register of its clock, and
the specification allows 30 ps. The release sign-off of commit 9ddc2f8 gives
it as 4.9 ps in the functional mode (``clk`` at FF) and 8.6 ps
in the test mode, where every register is a port register of the scan chains
(``port_skew``, 8.6 ps, is the largest over both modes and clocks and the
SS, TT and FF corners). The sign-off's clock check in the functional mode and
the project's port clock report (column ``off mean``, taken from the mean of
the port registers alone) give the following on the same layout and
parasitics.

======  ===================  ========================  ===================  ========================
Corner  ``clk``, sign-off    ``ring_clk``, sign-off    ``clk``, report      ``ring_clk``, report
======  ===================  ========================  ===================  ========================
SS      4.7 ps               1.2 ps                    4.1 ps               0.9 ps
TT      4.0 ps               1.2 ps                    4.8 ps               0.9 ps
FF      4.9 ps               1.2 ps                    5.7 ps               0.9 ps
======  ===================  ========================  ===================  ========================

The report takes each arrival midway between early and late, counts 99 port
registers of ``clk`` where the sign-off counts 106, and takes its mean over
those alone, so the two differ by up to 0.8 ps.

Because the model's arcs start at the block's clock pins, your top's clock
tree must allow for the block's insertion delay, which the clock tree path
arcs give. The figures below come from the models that the ``make handoff``
of the release sign-off of commit 9ddc2f8 wrote. Insertion delays are for a
rising edge at zero input slew. Clock to output is taken at 5 fF with
propagated clocks, in the small top of the model read-back, over every output.

============================================  ================  ================
Figure                                        SS                FF
============================================  ================  ================
``clk`` insertion, earliest to latest         134 to 283 ps     85 to 180 ps
``ring_clk`` insertion, earliest to latest    277 to 294 ps     162 to 172 ps
Clock to output, ``y_out_*`` and              399 to 482 ps     229 to 285 ps
``ring_out_*``
Minimum period of ``clk``                     865.1 ps          506.2 ps
Minimum period of ``ring_clk``                1,037.0 ps        531.7 ps
============================================  ================  ================

The earliest ``clk`` sinks are the SRAM clock pins, which are clocked ahead of
the registers (the specification, section SRAM clocks). The ``ring_clk``
insertion is about that of the ``clk`` registers, because the layout delays
the ``ring_clk`` tree to match (the specification, section Ring clock
latency). In release 1.1 it was 94 to 109 ps at SS.

The same ``make handoff`` read the netlist back with the shipped SPEF and
each mode's shipped constraints, one session for each mode and corner, and
set its worst slacks and their endpoints beside those of the sign-off in
``work/readback_summary.txt``.

======  ======  ===================  ==================  ==================  =================
Mode    Corner  Setup, read back     Setup, sign-off     Hold, read back     Hold, sign-off
======  ======  ===================  ==================  ==================  =================
func    SS      +24.0 ps             +24.0 ps            +30.4 ps            +30.4 ps
func    FF      +168.1 ps            +168.9 ps           +13.4 ps            +13.4 ps
shift   SS      +4,379.4 ps          +4,379.0 ps         +23.5 ps            +23.5 ps
shift   FF      +4,635.0 ps          +4,634.2 ps         +13.4 ps            +13.4 ps
======  ======  ===================  ==================  ==================  =================

The read-back equals the sign-off in hold at both corners in both modes, and
in setup at SS in the functional mode, at the same endpoints. Setup differs
by 0.4 ps at SS in the test mode and by 0.8 ps at FF in each mode, on paths
far from any limit. The two differences of 0.8 ps are over the tolerance of
0.5 ps, and ``flow/handoff_differences.tsv`` lists each with its endpoint and
cause (``y_out_data[9]`` in the functional mode, the test enable of
``sram_clock_gate_5`` in the test mode). Both come from the port delays'
reference register. The shipped constraints name ``u_filter.qq_low[0][5]``,
which the write-back picked on the SS wires, while the sign-off picks the
register nearest the mean at each corner (``u_error.qq_low[3][3]`` at FF), and
the two clock arrivals differ by 0.8 ps at FF.

Accumulator loops
-----------------

Each correlator's accumulator adds, saturates and clears in one cycle, and
these loops cannot be pipelined. ``make handoff`` reports them alone in
``ballarat_dpd_accumulator_loops.txt``, from the layout and the parasitics
that the sign-off read, with its derates and uncertainty. The report finds
all 320 accumulator data pins that the RTL gives (four correlators, I and Q,
40 bits), checks that each is timed by an ordinary check and that no
constraint names a loop object, and ends with PASS only when every loop meets
setup and hold. In the ``make handoff`` of the release sign-off of commit
9ddc2f8 it gave the following, and
``runs/ballarat_dpd_accumulator_loops.txt`` holds a short copy.

==========  ====  ===============  ==============  ==========  =====  ==========
Correlator  Part  Setup at SS, ps  Hold at FF, ps  Exceptions  Cells  SLVT share
==========  ====  ===============  ==============  ==========  =====  ==========
0           I     +198.0           +51.9           0           300    1.0%
0           Q     +159.2           +52.4           0           282    1.8%
1           I     +166.0           +43.5           0           292    2.4%
1           Q     +170.7           +50.0           0           294    1.4%
2           I     +130.5           +41.5           0           288    5.6%
2           Q     +155.3           +44.3           0           289    3.1%
3           I     +125.4           +45.4           0           282    11.7%
3           Q     +127.3           +48.2           0           285    5.3%
==========  ====  ===============  ==============  ==========  =====  ==========

The 2,312 cells of the loops are 92 SLVT (4.0%) and 2,220 LVT, and none is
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
analysis in the functional mode  have no arcs                      analysis in your functional mode. In your
                                                                   test mode time it as an input, and never
                                                                   hold it high.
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
                                 ``ring_clk`` for ``scan_in[0]``   after the ``ring_clk`` reference register's
                                 and ``clk`` for the others        clock, and ``scan_in[1]`` to ``scan_in[7]``
                                                                   from 0 to 444 ps after the ``clk`` one.
Test clocks in phase, for shift  none, since the models describe   Time each copy's ``clk`` and ``ring_clk`` as
and capture                      the functional mode only          one clock, in phase, in the test mode, and
                                                                   pulse them together in capture. No path
                                                                   between them is cut.
Two test periods from            none                              Change ``scan_en`` at least one test period
``scan_en`` to ``scan_out``                                        before you next compare ``scan_out``, and give
(test mode)                                                        the path two periods in your test mode.
Scan enable path (layout only)   none                              Nothing.
===============================  ================================  ==============================================

In the test mode the block's own constraints bound each reset by one test
period (10 ns) and time every other path between the clocks in full, hold
included, for the shift and the capture cycle alike. No cell needs masking and
no clock needs to stay quiet in capture, because the ``ring_clk`` tree is
delayed in layout to the arrival of the ``clk`` tree (the specification,
section Ring clock latency).

The hold slack at each scan input is given below, from
``work/readback_summary.txt`` of the same ``make handoff``, which times the
shipped netlist, parasitics and constraints. The earliest arrival that a scan
input allows is its minimum input delay of 0 less its hold slack, counted from
the clock arrival at the reference register of its clock, so each input may
change up to its hold slack before that arrival. The scan timing report
(``make report_scan_timing``) uses the same definition. The figures are those
of the functional mode, and the test mode gives the same to 0.1 ps.

==============  ============  ==============  ==============
Port            Clock         Hold at FF, ps  Hold at SS, ps
==============  ============  ==============  ==============
``scan_in[0]``  ``ring_clk``  +23.7           +60.7
``scan_in[1]``  ``clk``       +38.6           +93.4
``scan_in[2]``  ``clk``       +29.2           +68.9
``scan_in[3]``  ``clk``       +32.1           +75.0
``scan_in[4]``  ``clk``       +31.5           +76.1
``scan_in[5]``  ``clk``       +37.2           +91.6
``scan_in[6]``  ``clk``       +29.7           +73.2
``scan_in[7]``  ``clk``       +31.0           +77.4
==============  ============  ==============  ==============

These figures time the shipped constraints, whose reference registers are
fixed. The scan timing report times the repository's constraints, which choose
the reference register afresh in each session, so its figures at FF can differ
from these by a few tenths of a ps.

Power and IR drop
-----------------

The sign-off's power analysis gives the block 73.9 mW at the typical corner
(TT, 0.7 V) in the functional mode. It takes its activity from the sustained
workload run of the testbench (``test=workload``) with ``clk`` at 0.889 ns,
simulated without cell delays, so glitch power is left out. The figures
below are from the release sign-off of commit 9ddc2f8.

=========================================  ==========
Part                                       Power (mW)
=========================================  ==========
Sequential cells                           12.79
Combinational logic                        13.31
Clock network                              3.58
SRAMs, from their Liberty view             16.24
SRAMs, 4 mW estimate for each of seven     28.00
Total                                      73.92
=========================================  ==========

The SRAM's Liberty view is the kit's typical one only, and its power is not
a measured figure. The sign-off therefore adds the specification's estimate
of 4 mW to each SRAM instance on top of its Liberty power, and power and drop
are estimates. In that run the five alignment SRAMs drew 3.18 to 3.21 mW
each from their Liberty view, and the two capture SRAMs 0.13 mW each, nearly
all of it leakage. Internal, switching and leakage power add up to 45.92 mW,
which is the total without the 28 mW estimate.

Static drop was analysed with ideal supplies at the 18 M7 pin straps of each
rail, every instance drawing its share of the 73.9 mW and every SRAM its
Liberty power plus 4 mW.

=====  ============  ==============  ==========================================
Rail   Worst drop    Share of 0.7 V  Place
=====  ============  ==============  ==========================================
VDD    3.64 mV       0.52%           ``sram_clock_buffer_3``, (132.06, 42.93) um
VSS    3.50 mV       0.50%           ``sram_clock_buffer_3``, (132.06, 42.66) um
=====  ============  ==============  ==========================================

The specification's limit of 2.5% per rail covers the whole static drop from
the chip's supply to the cells, and the drop of your grid down to the block's
M7 straps adds to the figures above. The block takes 0.52% on VDD and 0.50%
on VSS in the release sign-off of commit 9ddc2f8, about a fifth of the limit.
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
the layout that the release sign-off of commit 9ddc2f8 rebuilt.

====================================  ==========================  =================  ===========  ===================
Instance                              Role                        Position (um)      Orientation  Clock lead, SS / FF
====================================  ==========================  =================  ===========  ===================
``u_align.g_term[0].u_buffer.u_ram``  alignment buffer, term 0    (44.550, 1.104)    R0           129.4 / 83.2 ps
``u_align.g_term[1].u_buffer.u_ram``  alignment buffer, term 1    (61.398, 1.104)    MY           115.7 / 68.6 ps
``u_align.g_term[2].u_buffer.u_ram``  alignment buffer, term 2    (96.174, 1.104)    R0           114.7 / 68.5 ps
``u_align.g_term[3].u_buffer.u_ram``  alignment buffer, term 3    (113.022, 1.104)   MY           103.4 / 60.5 ps
``u_align.u_xbuffer.u_ram``           alignment buffer, x         (147.798, 1.104)   R0           101.8 / 59.3 ps
``u_capture.u_xmem.u_ram``            capture of the aligned x    (128.034, 80.544)  MY           88.1 / 53.3 ps
``u_capture.u_obsmem.u_ram``          capture of the observation  (162.810, 80.544)  R0           88.7 / 53.5 ps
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
have no arcs there, because scan enable is held low. To time the test mode,
time the block flat from the netlist and the SPEF with the test mode's
constraints (``ballarat_dpd_shift.sdc``), which run both clocks at 10 ns as
one synchronous pair and time ``scan_en`` as an input.

Scan chains
-----------

Every register is a mux-D scan cell, and the layout stitches the cells into
eight chains by location. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The figures below come from the scan report of the layout
that the release sign-off of commit 9ddc2f8 rebuilt, the same as in release 1.1.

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
with ``scan_en`` high and both clocks at 10 ns in phase, and capture with
``scan_en`` low and both clocks pulsed together. The project's scan shift test
(``make scan_shift``) shifts every chain of the final netlist in this way with
random functional inputs, once in phase and once with ``clk`` 400 ps behind
``ring_clk``, and checks that each chain has its length. Midway it stops both
clocks, lowers ``scan_en`` for four periods and raises it again. It checks
that every ``scan_out`` is low while ``scan_en`` is low, that each shows its
chain's last bit one period after ``scan_en`` rises, and that the chains then
go on with no bit lost or gained. It asserts that every compare of
``scan_out`` comes at least one test period after the last change of
``scan_en``. The test does not simulate a capture, whose response would need
a pattern generator's expected values.

The test mode's constraints time the lockup latch's paths like any other,
and the scan timing report (``make report_scan_timing``) lists them. On the
layout and parasitics of the release sign-off of commit 9ddc2f8 it gave the
following in the test mode.

==============================  ===============  ==============
Path                            Setup at SS      Hold at FF
==============================  ===============  ==============
Into ``scan_lockup_0``          +4,895.9 ps      +31.9 ps
Out of ``scan_lockup_0``        +4,770.8 ps      +5,001.2 ps
==============================  ===============  ==============

The same report times the capture cycle between the two clocks. Every D pin
of a scan cell that a register of the other clock reaches is a receiver, 243
in the ``clk`` domain and 211 in the ``ring_clk`` domain, and each is timed
with no exception. The report also gives the two trees' mean arrivals at the
registers on each side.

============================  ================  ================  =============================
Receivers                     Hold at SS        Hold at FF        Mean arrival, launch / capture
============================  ================  ================  =============================
243 of ``ring_clk`` in        +81.4 ps          +15.0 ps          293.8 / 274.8 ps at SS,
``clk``                                                           171.0 / 174.8 ps at FF
211 of ``clk`` in             +23.5 ps          +17.0 ps          275.2 / 293.9 ps at SS,
``ring_clk``                                                      175.1 / 171.1 ps at FF
============================  ================  ================  =============================

``scan_en`` reaches all 7,289 test inputs, the ``SE`` pins of the 7,282 scan
cells and the test enables of the seven clock gates, within the test cycle.
Its latest arrival is 5,740.8 ps at SS (5,000 ps outside the block and a tree
of 444.9 ps, counted from the ``clk`` edge at the clock port), its worst setup
slack +4,379.0 ps at SS (``sram_clock_gate_5``) and its worst hold slack
+34.3 ps at FF (``u_capture.sample_write_data[58]``). The scan outputs have
at least +4,777.1 ps of setup at SS and +59.3 ps of hold at FF in the test
mode. In the test mode the release sign-off of commit 9ddc2f8 gave a worst
setup slack of +4.38 ns at SS, at the test enable of ``sram_clock_gate_5``,
and a worst hold slack of +13.4 ps at FF, inside the block (the scan input
of ``u_cdc.lags[13]``).

Checks
------

``make handoff`` reads every view back, each in a session of its own, and
fails at the end when any read-back failed. It checks the following:

- The sign-off run must end in SIGNOFF PASS, and its summary must name the
  final layout and each mode's constraints file by hashes equal to those of
  the files here. Its SS and FF parasitics must have been written between the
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
- The read-back's worst slacks and their endpoints are set beside the
  sign-off's in ``work/readback_summary.txt``, with each scan input's hold
  slack and earliest arrival. A figure that cannot be read fails, and so does
  a difference over 0.5 ps, unless ``flow/handoff_differences.tsv`` lists it
  at that endpoint with its cause and a bound that it stays within. A listed
  row that matches no difference fails too.

OpenSTA's ``report_lib_cell`` crashes on the models' clock tree path arcs,
which have no related pin, so the check lists the ports and arcs itself.

Not checked by the target: the GDS against the abstract beyond the byte
comparison, the netlist against the GDS (LVS is part of the block's
sign-off), the SPEF against a second extractor, and the models against flat
timing of a top.
