Ballarat-DPD integration
========================

Ballarat-DPD is hardened as one flat ASAP7 macro of 195.642 by 123.66 um, and
the chip places four copies of it, one per DAC port. It comes in two speed
grades with the same RTL, outline, pins and SRAM positions, one with ``clk``
at 889 ps (1.125 GHz) and one at 800 ps (1.25 GHz). ``make handoff`` builds
the views that you need to place and time the 1.125 GHz grade from its final
routed database into ``build/handoff``, with the accumulator loop report,
then reads each of them back. ``make GRADE=1250 handoff`` does the same for
the 1.25 GHz grade into ``build/grade1250/handoff``. The hand-off needs a
sign-off run of that database, whose parasitics it ships. It stops before it
writes a view unless that run ended in SIGNOFF PASS and read this layout and
these constraints (section Checks), so each grade ships only from SIGNOFF
PASS. The ports, the ring protocol and the register map are given in the
interface document.

Both grades pass the sign-off command in release 1.4, and their views were
built from those sign-off runs. The 1.125 GHz grade is signed off. The
1.25 GHz grade is not signed off at every target: its utilization after
routing (56.56%) is a listed miss, because synthesis at 800 ps fills more of
the shared core. The figures here come from the release 1.4 runs of
commit 4f750c5 (run record Release 1.4 runs of commit 4f750c5,
``runs/2026-12-21-release-1.4.rst``), whose report lines are quoted in
``runs/2026-12-21-release-1.4-lines.txt`` (1.125 GHz) and
``runs/2026-12-21-release-1.4-lines-1250.txt`` (1.25 GHz). A figure that
comes from another run names it.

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
``ballarat_dpd_status.txt``             status        every corner       the sign-off run and its verdict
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
simulation. Its net names are those of both SPEF files.

The two SPEF files are byte copies of the SS and FF parasitics that the
sign-off run extracted from the final layout, and the timing models are
written from them, so you time the block on the wires that it was signed off
with. The ASAP7 extraction rules hold a single RC model, which the sign-off
uses at every corner. Both files therefore carry the same wires and the same
RC model, and they differ only in their name, which gives the corner of the
cell libraries that you time them with. No RC corner (Cmax or Cmin) is
covered. Release 1.0 shipped files that the hand-off had extracted afresh,
and its read-back gave 5 ps less setup at SS than the sign-off, +14.5 against
+19.5 ps (run record Release sign-off of commit 8066b4b, section Before and
after).

The two constraints files are the functional and the test mode as the timer
reads them on the final layout with the SS parasitics and the kit's own cell
views, written back with no line that sources a file. Each port delay refers
to the clock pin of a reference register (``-reference_pin``), the register
of that clock whose arrival lies nearest the mean arrival over every register
of the clock, SRAMs and clock gates left out, on the SS wires. The
repository's constraints, which the sign-off reads, pick the register afresh
in each session and may name another at either corner. In the 1.125 GHz
grade of release 1.4 they do so at SS and at FF, and the shipped register's
clock arrival differs from theirs by up to 1.13 ps (section Clocks and port
budgets). Scan enable is held low by case analysis in the functional mode
and is a timed input in the test mode.

Both files are written and read back with the kit's own register views. Do
not hold ``scan_en`` at 1 by case analysis when you time the test mode:
OpenSTA then passes no clock edge through the kit's clock gate (``ICGx1``),
whose Liberty view puts a ``when`` condition on its clock arcs, and the
registers behind the clock gates go untimed.

Speed grades
------------

The 1.25 GHz grade's views form the same set as the 1.125 GHz grade's, with
the same file names, in ``build/grade1250/handoff``. At the end of its
hand-off ``make outline_match`` compares the two grades' abstracts. In the
release 1.4 runs it found them alike in cell name, outline and all 188 pins
(186 signal pins and the two supply pins), each with the same direction,
layer and shapes. Section Pins therefore holds for both grades. The GDS, the
netlist, the parasitics, the models and the constraints belong to each
grade's own layout and clock period, and the sections below give the figures
of both grades side by side.

In the release 1.4 runs the sign-off gave SIGNOFF PASS in both grades, with
28 checks passed, six not applicable and none failed, and again with
``--release``, where the record check passes too. Each grade's
``ballarat_dpd_status.txt`` names its sign-off run and the verdict PASS. Any
other verdict fails ``make signoff`` and stops the hand-off (section Checks).
Release 1.3 shipped the 1.25 GHz grade from a SIGNOFF OPEN run, marked as not
signed off, and the hand-off no longer ships a grade from such a run.

The status file also names the level's rows of ``tb/pending``. A level with
a row passes the sign-off command but is not signed off at every target, and
its status file says so and quotes each row. Only a level with no row is
called signed off. Today that leaves the 1.25 GHz grade, with its
utilization row, the one level that is not signed off. The status files that
shipped with release 1.4 and release 1.6 predate this rule and read "Signed
off" for both grades, so take the 1.25 GHz grade's status from this section
and from ``tb/pending``, not from those files.

The 1.25 GHz grade's utilization after routing, 56.56%, is over the
specification's 54 +- 2 points. It is a figure of the project's outline
report, not a check of the sign-off, and stands in the project row
``outline_ballarat_dpd_1250`` (run record Area of the 1.25 GHz grade against
the one utilization target).

ECO 1 (releases 1.5 and 1.6)
----------------------------

Release 1.5 is ECO 1 on the 1.125 GHz grade: the saturation status, with
``ID`` version 2 (interface specification, section Saturation status). It
changes no port, pin, pin order or outline of the abstract, and moves no
start cell, so the LEF and section Pins hold unchanged. ``make eco1_handoff``
writes its views, with the same names as the grade's, into
``build/eco1/handoff``, through the same gate, which ships only from SIGNOFF
PASS, and reads each back. In the runs of release 1.5 (run record Release
1.5, ECO 1) the ECO's sign-off gave SIGNOFF PASS with 29 checks passed, and
with ``--release`` 30.

===========================  ======================  ======================
Figure                       Release 1.4, 1.125 GHz  Release 1.5, ECO 1
===========================  ======================  ======================
Timing model, ``clk`` SS     862.1 ps                862.1 ps
Timing model, ``ring_clk``   971.0 ps                997.6 ps
SS
Timing model, FF             504.9 / 495.5 ps        504.9 / 513.6 ps
(``clk`` / ``ring_clk``)
East outputs, setup at SS    +80.8 ps                +80.4 ps
``ring_out`` hold at FF      +51.1 ps                +51.0 ps
===========================  ======================  ======================

The read-back agrees with the ECO's sign-off within 0.5 ps but at two
endpoints, which ``flow/handoff_differences_eco1.tsv`` lists: the setup of
``y_out_data[9]`` and of ``scan_en`` at a scan cell, at FF, by 2.4 ps. The
shipped constraints refer the port budgets to another ``clk`` register
than the one the sign-off picks at FF, and their late clock arrivals differ
by 2.38 ps. Take scan patterns from the release 1.5 netlist, because the new
registers joined the chains and 63 registers changed chain at the chain
ends. The 1.25 GHz grade has no ECO 1 and stays at release 1.4.

Release 1.6 renews ECO 1's layout, with each output sampler placed at its
driver (run record Release 1.6). Its timing models give 862.1 ps (``clk``)
and 998.4 ps (``ring_clk``) at SS, and 504.9 ps and 514.3 ps at FF, and the
east outputs keep +80.3 ps of setup at SS. Take ECO 1's views and scan
patterns from release 1.6, because its layout differs from release 1.5's.

Each output sampler stands beside its driver, but three of the five sampled
start nets gained a gate input rather than a flip-flop input. The patch's
synthesis gave ``clipped_below[0]`` an AO21 and an inverter over three start
nets, and ``clipped_below[1]`` and ``clipped_valid`` an inverter each,
because the start holds only the complement of those selects and of
``sum_valid``. The east outputs went from +80.8 to +80.3 ps of setup at SS.
The patch stays as built. An inverter input (INVx1 ``A``, 0.599 fF at SS,
LVT) loads its net about as much as a flip-flop's data pin (SDFHx1 ``D``,
0.533 fF), so a sampler on the complement net would take only 0.066 fF off
each of two sampled nets. ``clipped_below[0]`` is an AO21 of three nets and
has no single start net or complement to take. The 0.5 ps moved with the
mean clock arrival from which the port budgets count, which the ECO's new
flip-flops shift, and not with the load of the sampled nets (run record ECO 1
samplers at their drivers, section Before and after). The samplers and the
stage therefore stay as they are.

The saturation store after ring resets changed ECO 1's patch (interface,
section Saturation status), and ECO 1 was laid out again by the same stage on
the same database (run record Saturation status after ring resets). Its
hand-off passed the gate and read-back: the timing models give 862.1 ps
(``clk``) and 998.3 ps (``ring_clk``) at SS, and 504.9 ps and 513.9 ps at FF,
and the east outputs have +80.5 ps of setup at SS. The two listed read-back
differences at FF are now 2.8 ps, since the reference registers of the port
budgets moved with the new cells. Take ECO 1's views, netlist and scan
patterns from this hand-off.

ECO 1 is signed off in release 1.6 and again with the saturation store. Its one row in ``tb/pending`` covers only CI's early
sign-off of its synthesized netlist, in which the two ``scan_en`` to
``scan_out`` multicycles have no path because the chains are stitched in
layout. The full sign-off judges them.

Derivative K3
-------------

The derivative K3 is a macro of its own, ``ballarat_dpd_k3``: K = 3 with
ECO 1's saturation status (``ID`` 0xBA11_0203), six SRAMs and a die of 178.47
by 113.40 um (specification and interface, sections Derivative K3). Every
view carries that name, so your chip can hold the block and the derivative
side by side. ``make LEVEL=ballarat_dpd_k3 handoff`` writes its views into
``build/k3/handoff`` through the same gate and read-back as the block's:
``ballarat_dpd_k3.gds``, ``.lef``, ``.v``, ``_SS.lib`` and ``_FF.lib``,
``_SS.spef`` and ``_FF.spef``, ``_func.sdc`` and ``_shift.sdc``, and
``ballarat_dpd_k3_accumulator_loops.txt`` (240 of 240). The pins keep the
block's edges and order, spread over the derivative's shorter edges, so
take their places from its LEF rather than from section Pins.

The derivative holds 368 spare cells named ``spare_*``: 24 ``clk`` groups of
LVT cells (two scan flip-flops, NAND2, NOR2, two inverters, a buffer, XOR2,
AOI22, OAI22 and two tie cells) on a grid that puts every point of the
standard-cell area within 18.87 um of a group, and one RVT group of 6
flip-flops and 21 gates at the ring node. Their inputs are tied low and their
outputs are open. The spare flip-flops are on ungated leaves of their own
clock and in no scan chain, so scan patterns see none of them until a fix
uses one.

The derivative was first released in release 1.6 (commit c47eacc, run
record Release 1.6). In that hand-off every read-back figure lay within
0.5 ps of the sign-off's, and the timing models gave minimum periods of
862.8 ps (``clk``) and 879.3 ps (``ring_clk``) at SS, and 505.3 ps and
451.2 ps at FF.

Its layout has since been renewed with every port register fixed within
5.0 um of its own core edge (specification, section Floorplan, Port
registers), and the renewed layout was the derivative's released database
until the layout with the saturation store below.
Outline, pins, SRAM places, spare grid and function are those of release
1.6. The port paths are now short: each port register stands 0.00 to 0.81 um
from its own core edge and 1.18 to 2.01 um from its pin, and the east outputs
have +166.9 ps of setup at SS, where release 1.6 had +98.3 ps. Its sign-off,
``make LEVEL=ballarat_dpd_k3 signoff`` at commit 74ca68e, gave SIGNOFF PASS
with 30 checks passed (run record of the renewed layout,
``runs/2026-12-21-k3-port-band.rst``).

The renewed layout's hand-off passed on a rebuild of the same DEF at commit
1613ce9. Its timing models gave minimum periods of 865.6 ps (``clk``) and
915.3 ps (``ring_clk``) at SS, and 513.2 ps and 461.9 ps at FF, with two
read-back differences of 0.7 ps at FF (run record of the renewed layout).

The saturation store after ring resets then changed the derivative's RTL,
and its flow laid it out again from synthesis with the same port band,
outline, pins, SRAM places and spare grid (run record Saturation status
after ring resets). That layout is now the derivative's released database.
Its hand-off passed the gate and read-back: the timing models give minimum
periods of 864.9 ps (``clk``) and 939.4 ps (``ring_clk``) at SS, and
506.4 ps and 493.7 ps at FF, the east outputs have +175.2 ps of setup at SS,
and the two listed read-back differences at FF are 1.0 ps, with the
reference registers of that layout in ``flow/handoff_differences_k3.tsv``.
The hand-off stops unless the final DEF is that layout's, so it can no
longer ship the renewed layout or release 1.6's. Take the derivative's views
from this hand-off, and its scan order from its netlist, because the
placement changed. Take the grades' views from release 1.4, and ECO 1's from its hand-off with
the saturation store (section ECO 1).

ECO 2 (clip hold, version 3)
----------------------------

ECO 2 adds the clip hold to the derivative in metal only
(specification and interface, sections Clip hold). With ``FREEZE`` [1] set,
a clipped output sample stops the coefficient updates until your firmware
commits or loads. The change uses 23 of the derivative's spare cells where
they stand and adds, removes, resizes and moves no cell, so the base layers
of the derivative are reused as they are. ``make eco2`` builds it
on the derivative's final database, after checking that database against
its released sha256, and ``make eco2_handoff`` writes its views into
``build/k3_eco2/handoff`` through the same gate and read-back as the
derivative's (run record Saturation status after ring resets, section
ECO 2).

At the ports nothing changes but two register fields:

============  ==========================  ==========================
Register      Version 2 (derivative)      Version 3 (ECO 2)
============  ==========================  ==========================
``ID``        0xBA11_0203                 0xBA11_0303
``FREEZE``    [0] freeze, [1] reads 0     [0] freeze, [1] clip_hold
              and ignores writes
============  ==========================  ==========================

Ports, pins, latency, throughput, port budgets, the other registers and the
commands are those of the derivative. The macro keeps the name
``ballarat_dpd_k3`` and the derivative's LEF size, pins and pin order, so it
drops into the place of the derivative. ``make eco2_handoff`` names
every view ``ballarat_dpd_k3`` and compares its abstract with the
derivative's own (``scripts/compare_outlines.py``), so run ``make
LEVEL=ballarat_dpd_k3 handoff`` first. The hand-off checks the final DEF
by level before it writes a view, and ECO 2's DEF has no released row in
``flow/released_defs.tsv`` yet, so its views ship only once a release pins
it.

The constraints are the derivative's, unedited. ``FREEZE`` [1] crosses into
the DSP domain like the other carried settings, and the two exceptions from
``ring_clk`` to ``clk`` already cover its receiver, which adds one endpoint
under each.

Firmware
~~~~~~~~

1. Read ``ID``. Use the clip hold only on a build that reads 0xBA11_0303.
2. Write ``FREEZE`` with bit [1] set among the other settings, and commit as
   usual. The commit arms the hold.
3. Read back and read ``SATURATION`` as before. Bit [16] set with the hold
   armed means that an output sample clipped and that the updates have
   stopped since the first such clip after the apply edge of your last
   commit or load. A readback does not end the hold.
4. Lower ``STEP`` and commit, or write the coefficients that you kept and
   load them. Either ends the hold at its apply edge. If the output still
   clips, the next clip holds the updates again.
5. Commit with ``FREEZE`` [1] clear to end the hold for good.

Firmware written for version 2 never sets bit [1] and sees no change.

What your chip must not assume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The views of ECO 2 are not those of the derivative, even though
  the abstract is the same. The netlist, the GDS above the base layers, both
  SPEF files and both timing models belong to the ECO's layout, so take them
  all from ECO 2's hand-off and none from the derivative's.
- Scan patterns of the derivative do not serve. The three new flip-flops
  join chains 0, 3 and 4, which then have 772 registers against 771 in the
  others, so the chain order must come from ECO 2's netlist (run record
  Saturation status after ring resets, section ECO 2).
- No register shows the held state. ``SATURATION`` [16] is the only sign
  that the updates have stopped.
- A ring reset does not end the hold. It clears ``FREEZE`` [1] in the ring
  domain alone, while the DSP domain keeps its active ``clip_hold`` and held
  state. Your next commit then carries bit [1] clear, which ends the hold
  for good, unless you write ``FREEZE`` again first.
- After a ring reset the first readback reports again every event since
  both domains were last in reset together, so ``SATURATION`` [16] can then
  be set by a clip from before your last commit or load, with no hold in
  place.
- A DSP reset clears the active ``clip_hold`` and the held state. The ring
  domain keeps ``FREEZE`` [1], and the first commit after the reset arms the
  hold again.
- A coefficient clamp never starts the hold.
- The ring group by ``u_ring`` keeps 5 spare flip-flops and 11 gates after
  ECO 2, against 6 and 21 before, so a later ring-side fix has less to work
  with.

Pins
----

Signal pins sit on the die edge, on M4 at the west and east edges and on M5 at
the south and north edges, 0.576 um apart within each group. The spans below
are those of the pin centres as the pin plan places them (``flow/plan.tcl``
and ``flow/pins.tcl``), to within a routing track, as offsets from the lower
left corner of the block. The abstract gives each pin's shape.

=========  =====  =========================================================  ================
Edge       Layer  Ports                                                      Span (um)
=========  =====  =========================================================  ================
west       M4     ``x_in_data``, ``x_in_valid``, ``clk``, ``rst_n``          y 52.0 to 71.6
east       M4     ``y_out_data``, ``y_out_valid``                            y 52.6 to 71.0
south      M5     ``obs_in_data``, ``obs_in_valid``                          x 170.3 to 188.8
north      M5     ``ring_in_data``, ``ring_in_frame``, ``ring_clk``,         x 73.1 to 97.2
                  ``ring_rst_n``, ``scan_in``
north      M5     ``ring_out_data``, ``ring_out_frame``, ``scan_en``,        x 98.4 to 122.0
                  ``scan_out``
=========  =====  =========================================================  ================

The supply pins ``VDD`` and ``VSS`` are 18 vertical M7 straps each, 0.544 um
wide at a pitch of 10.8 um, which run the height of the core. Each ``VSS``
strap lies 1.088 um west of a ``VDD`` strap. Connect the top's M8 grid to them
with V7 vias. The abstract obstructs M1 to M7 over the whole block, so top
wires cross it on M8 and M9 only.

Clocks and port budgets
-----------------------

In the functional mode ``clk`` runs at 889 ps in the 1.125 GHz grade and at
800 ps in the 1.25 GHz grade, and ``ring_clk`` runs at 4.0 ns in both,
asynchronous to ``clk``. Both clocks have 27 ps of setup and 8 ps of hold
uncertainty. The port delays below are those of each grade's functional
constraints as shipped in release 1.4 (``ballarat_dpd_func.sdc``). Each
counts from the clock arrival at the reference register of its clock, the
register nearest the mean arrival over every register of that clock, as the
specification gives in section Port budgets. Each scan port is timed against the clock of the scan cell at its end
of the chain only, so no path from or to a port crosses the clocks.

==================================  ============  =====================  =====================  ============
Ports                               Clock         Outside, 1.125 GHz     Outside, 1.25 GHz      Outside, min
==================================  ============  =====================  =====================  ============
``x_in_*``                          ``clk``       input 400 ps           input 360 ps           0
``obs_in_*``                        ``clk``       input 445 ps           input 400 ps           0
``y_out_*``                         ``clk``       output 578 ps          output 520 ps          0
``ring_in_*``                       ``ring_clk``  input 1.6 ns           input 1.6 ns           0
``ring_out_*``                      ``ring_clk``  output 1.6 ns          output 1.6 ns          0
``scan_in[0]``                      ``ring_clk``  input 2.0 ns           input 2.0 ns           0
``scan_in[1]`` to ``scan_in[7]``    ``clk``       input 444 ps           input 400 ps           0
``scan_en``, ``scan_out``           none          none, ``scan_en``      none, ``scan_en``      none
                                                  held low               held low
``rst_n``, ``ring_rst_n``           own clock     bound of 889 ps        bound of 800 ps        no hold
==================================  ============  =====================  =====================  ============

The test mode covers both the shift and the capture of full scan, and it is
the same in both grades. The tester drives both clock pins from one test
clock at 10 ns, as one synchronous pair, in both cycles. Your chip must hold
the ``clk`` and ``ring_clk`` pins of each copy within 20 ps of each other in
the test mode. The block is signed off with that budget added to the
uncertainty between the two clocks, both ways, for setup (47 ps) and hold
(28 ps) in ``constraints/shift.sdc``, so the hold that section Scan chains
gives for the receivers between the clocks is the margin beyond 20 ps either
way. Every port has 5 ns outside the block, half the test period, with a
minimum of 0, against the clock given above, and ``scan_en`` and
``scan_out`` have it against ``clk``. ``scan_en`` reaches every scan cell's
``SE`` pin and every clock gate's test enable within the cycle, and reaches
``scan_out`` through the output gates in two periods, so change ``scan_en``
at least one test period before you next compare ``scan_out``. The resets are
bounded by one test period.

The skew at the port registers is the largest distance of a port register's
clock arrival from the mean arrival over every register of its clock, and the
specification allows 30 ps. In the release 1.4 runs the sign-off gives
it as 4.9 ps in the functional mode (``clk`` at SS) and 7.2 ps in the test
mode, where every register is a port register of the scan chains
(``port_skew``, 7.2 ps, is the largest over both modes and clocks and the SS,
TT and FF corners). The 1.25 GHz grade gives 6.0 ps in the functional mode
(``clk`` at SS) and 6.6 ps in the test mode. The sign-off's clock check in the
functional mode and the project's port clock report (column ``off mean``,
taken from the mean of the port registers alone) give the following on the
same layouts and parasitics.

===========================  ==========================  ==========================
Skew at SS / TT / FF         1.125 GHz grade             1.25 GHz grade
===========================  ==========================  ==========================
``clk``, sign-off            4.9 / 4.4 / 4.6 ps          6.0 / 2.9 / 3.3 ps
``ring_clk``, sign-off       1.6 / 1.2 / 1.2 ps          2.1 / 1.8 / 1.7 ps
``clk``, report              4.9 / 4.5 / 4.7 ps          2.8 / 2.5 / 2.6 ps
``ring_clk``, report         1.4 / 1.2 / 1.2 ps          1.6 / 1.8 / 2.0 ps
===========================  ==========================  ==========================

The report takes each arrival midway between early and late, counts 99 port
registers of ``clk`` where the sign-off counts 106, and takes its mean over
those alone. The two differ by up to 0.2 ps in the 1.125 GHz grade. In the
1.25 GHz grade they differ by 3.2 ps for ``clk`` at SS and by up to 0.7 ps
elsewhere. The sign-off's 6.0 ps there is at
``g_corr[2].u_correlator.accumulator_q[34]``, the first cell of chain 4, at
282.0 ps. It is not among the report's 99 registers, the latest of which is
at 278.4 ps.

Because the model's arcs start at the block's clock pins, your top's clock
tree must allow for the block's insertion delay, which the clock tree path
arcs give from the earliest to the latest sink. The earliest ``clk`` sinks
are the SRAM clock pins, which are clocked ahead of the registers (the
specification, section SRAM clocks). The models of release 1.4 give the
following rising arcs, at the first point of each table (an input transition
of 0 ps).

===========================  ======================  ======================
Clock tree path              1.125 GHz grade         1.25 GHz grade
===========================  ======================  ======================
``clk`` at SS                143.24 to 303.94 ps     132.13 to 282.37 ps
``clk`` at FF                92.94 to 191.45 ps      83.41 to 180.72 ps
``ring_clk`` at SS           277.74 to 293.17 ps     260.88 to 278.27 ps
``ring_clk`` at FF           162.87 to 171.41 ps     152.44 to 163.38 ps
===========================  ======================  ======================

The sign-off gives the following mean clock arrivals over the registers of
each clock, counted from the block's clock pin.

===========================  =================  =================
Mean arrival at SS / FF      1.125 GHz grade    1.25 GHz grade
===========================  =================  =================
``clk``                      298.6 / 186.4 ps   276.0 / 176.0 ps
``ring_clk``                 293.2 / 170.7 ps   277.8 / 161.9 ps
===========================  =================  =================

The ``ring_clk`` arrival is about that of the ``clk`` registers, because the
layout delays the ``ring_clk`` tree to match (the specification, section Ring
clock latency). Without that delay the ``ring_clk`` tree would reach its
registers 183.5 ps before the ``clk`` tree at SS in the 1.125 GHz grade and
155.6 ps before it in the 1.25 GHz grade, by the clock tree stage's estimate.

The models give the following minimum periods, which the hand-off's read-back
summary quotes.

=========  ============================  ============================
Grade      ``clk``, SS / FF              ``ring_clk``, SS / FF
=========  ============================  ============================
1.125 GHz  862.1 / 504.9 ps              971.0 / 495.5 ps
1.25 GHz   778.3 / 465.9 ps              1,057.4 / 527.5 ps
=========  ============================  ============================

Each grade's ``make handoff`` reads its netlist back with the shipped SPEF and
each mode's shipped constraints, one session for each mode and corner, and
sets its worst slacks and their endpoints beside those of the sign-off in
``work/readback_summary.txt``. The read-back of release 1.4 gave the
following.

=========  ======  ======  ================  ================  ================  ================
Grade      Mode    Corner  Setup, read back  Setup, sign-off   Hold, read back   Hold, sign-off
=========  ======  ======  ================  ================  ================  ================
1.125 GHz  func    SS      +26.9 ps          +26.9 ps          +28.0 ps          +28.0 ps
1.125 GHz  func    FF      +173.8 ps         +174.9 ps         +12.7 ps          +12.7 ps
1.125 GHz  shift   SS      +4,024.4 ps       +4,023.9 ps       +28.0 ps          +28.0 ps
1.125 GHz  shift   FF      +4,461.7 ps       +4,460.6 ps       +12.7 ps          +12.7 ps
1.25 GHz   func    SS      +21.8 ps          +21.8 ps          +24.6 ps          +24.6 ps
1.25 GHz   func    FF      +160.4 ps         +160.1 ps         +12.7 ps          +12.7 ps
1.25 GHz   shift   SS      +3,879.6 ps       +3,879.7 ps       +24.6 ps          +24.6 ps
1.25 GHz   shift   FF      +4,382.5 ps       +4,382.8 ps       +12.7 ps          +12.7 ps
=========  ======  ======  ================  ================  ================  ================

In the 1.125 GHz grade setup differs by more than the tolerance of 0.5 ps at
three endpoints, on paths far from any limit: by -1.1 ps at ``y_out_data[9]``
in the functional mode at FF, and by +0.5 and +1.1 ps at the scan enable of
``u_align.sample_high[13]`` in the test mode at SS and FF.
``flow/handoff_differences.tsv`` lists the three with their endpoints, causes
and bounds. All three come from the port delays' reference register. The
shipped constraints refer the ``clk`` port budgets and ``scan_en`` to
``u_filter.partial_carry[1][15]``, the register that the write-back picked on
the SS wires, while the sign-off picks ``u_align.g_term[2].write_data[33]``
at SS and ``u_cdc.delay[7]`` at FF. On the sign-off's parasitics the late
clock arrivals of the two registers differ by 0.51 ps at SS (319.49 and
320.00 ps) and by 1.13 ps at FF (198.01 and 199.14 ps). A change in the
reference clock's arrival moves the output's required time and ``scan_en``'s
arrival the same way, so the read-back shows less setup at the output and
more at the scan enable. In the 1.25 GHz grade every read-back figure lies
within 0.3 ps of the sign-off's, and ``flow/handoff_differences_1250.tsv``
lists no difference.

Port paths
----------

Every data port has one register, with only buffers and inverters between
it and the pin. In the block's released layouts, both grades and ECO 1, the
output register (``u_filter.y_out_data`` and ``y_out_valid``) stands with
the correction filter, west of the die's middle, not at the east edge. Its
33 registers lie 120.85 to 142.40 um from the east core edge in the
1.125 GHz grade and 37.42 to 90.77 um in the 1.25 GHz grade, and the other
edges' registers lie near their pins (specification, section Floorplan, Port
registers). These layouts stay as released, because ECO 1 and your chip
build on them.

The east budget inside the block therefore carries the output register's
wire. In the 1.125 GHz grade the worst east output path runs from
``u_filter.y_out_data[9]`` through four buffers and inverters to
``y_out_data[9]``, 113.9 um from pin to pin along the path, with +80.8 ps of
setup at SS against the 578 ps outside (port path report, on the release 1.4
layout with the parasitics of its sign-off). The 1.25 GHz grade's east
outputs have +77.4 ps at SS, and ECO 1's +80.3 ps. The timing models' clock to
output arcs include that wire and its buffers.

The derivative's layouts since the renewed one have every port register
fixed within 5.0 um of its own core edge, so their port paths are short.
The east outputs of the layout with the saturation store have +175.2 ps of
setup at SS (+166.9 ps in the renewed layout, 0.7 um from pin to pin there),
and the wire of the correction sum lies in front of the output register,
inside the DSP clock's period (section Derivative K3).

Accumulator loops
-----------------

Each correlator's accumulator adds, saturates and clears in one cycle, and
these loops cannot be pipelined. ``make handoff`` reports them alone in
``ballarat_dpd_accumulator_loops.txt``, from the layout and the parasitics
that the sign-off read, with its derates and uncertainty. ``make
report_accumulators``, which ``make signoff`` runs, writes the same report on
the sign-off's parasitics into ``reports/accumulators.txt``. The report finds
all 320 accumulator data pins that the RTL gives (four correlators, I and Q,
40 bits), checks that each is timed by an ordinary check and that no
constraint names a loop object, and ends with PASS only when every loop meets
setup and hold. In the release 1.4 runs it passed in both grades, on the
sign-off's parasitics and in the hand-off, with no exception on any loop,
and gave the following. ``make runs/ballarat_dpd_accumulator_loops.txt``
writes a short copy of the hand-off's report into ``runs/`` that names the
sign-off run and the checkout, and ``make GRADE=1250
runs/ballarat_dpd_1250_accumulator_loops.txt`` writes that of the 1.25 GHz
grade. The copies in ``runs/`` are those of the release 1.4 hand-off
(checkout 4f750c5).

==========  ====  ========  =======  =====  =====  ========  =======  =====  =====
Correlator  Part  1.125 GHz grade                  1.25 GHz grade
----------  ----  -------------------------------  -------------------------------
\           \     Setup SS  Hold FF  Cells  SLVT   Setup SS  Hold FF  Cells  SLVT
==========  ====  ========  =======  =====  =====  ========  =======  =====  =====
0           I     +152.4    +50.1    288    5.2%   +117.7    +53.2    297    12.1%
0           Q     +175.8    +50.4    283    5.3%   +131.5    +47.8    299    5.4%
1           I     +162.2    +44.7    291    3.4%   +117.5    +53.9    283    10.2%
1           Q     +207.7    +49.4    296    11.5%  +121.6    +52.8    302    8.6%
2           I     +160.0    +44.7    286    5.9%   +154.1    +51.9    315    7.3%
2           Q     +135.5    +42.5    286    9.4%   +130.2    +52.1    294    11.9%
3           I     +128.4    +44.3    286    12.6%  +131.0    +50.3    289    10.4%
3           Q     +138.3    +49.2    286    10.1%  +134.6    +51.2    288    10.8%
==========  ====  ========  =======  =====  =====  ========  =======  =====  =====

Slacks are in ps. In the 1.125 GHz grade the 2,302 cells of the loops are 183
SLVT (7.9%) and 2,119 LVT, and in the 1.25 GHz grade the 2,367 cells are 226
SLVT (9.5%) and 2,141 LVT. None is RVT. Timing that involves no SRAM, as
here, rests on the kit's SS and FF views alone.

Timing exceptions
-----------------

The specification, section Timing exceptions, lists every exception of the
block's constraints with its reason. Those that describe the block's
surroundings must be repeated in your chip's constraints for each copy. The
crossings between the block's two clocks and the layout's two exceptions on
``scan_en`` stay inside the block.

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
Scan input budget in the         setup and hold arcs of each       Meet the arcs. The block was timed with
functional mode                  ``scan_in`` against one clock,    ``scan_in[0]`` arriving from 0 to 2,000 ps
                                 ``ring_clk`` for ``scan_in[0]``   after the ``ring_clk`` reference register's
                                 and ``clk`` for the others        clock, and ``scan_in[1]`` to ``scan_in[7]``
                                                                   from 0 to 444 ps after the ``clk`` one, or
                                                                   0 to 400 ps in the 1.25 GHz grade.
Test clocks within 20 ps of      none, since the models describe   Drive each copy's ``clk`` and ``ring_clk``
each other, for shift and        the functional mode only          from one test clock and hold the two pins
capture                                                            within 20 ps of each other in the test mode,
                                                                   and pulse them together in capture. Time them
                                                                   as one synchronous pair with that budget
                                                                   between them. No path between them is cut.
Two test periods from            none                              Change ``scan_en`` at least one test period
``scan_en`` to ``scan_out``                                        before you next compare ``scan_out``, and give
(test mode)                                                        the path two periods in your test mode.
Scan enable paths (layout only)  none                              Nothing. The layout cuts ``scan_en`` to
                                                                   ``scan_out`` and bounds ``scan_en`` by half a
                                                                   shift period from its port. The sign-off
                                                                   never reads either.
===============================  ================================  ==============================================

In the test mode the block's own constraints bound each reset by one test
period (10 ns) and time every other path between the clocks in full, hold
included, for the shift and the capture cycle alike. No cell needs masking and
no clock needs to stay quiet in capture, because the ``ring_clk`` tree is
delayed in layout to the arrival of the ``clk`` tree (the specification,
section Ring clock latency) and the receivers between the clocks are met with
the two pins up to 20 ps apart either way.

The hold slack at each scan input is given below at FF, in the functional
mode, from two reports of the release 1.4 runs. The scan timing report
(``make report_scan_timing``) times the final layout with the sign-off's
parasitics and the repository's constraints, and its test mode gives the same
to 0.1 ps. The hand-off's ``work/readback_summary.txt`` times the shipped
netlist, parasitics and constraints, and gives the same in both modes to
0.1 ps. The earliest arrival that a scan input allows is its minimum input
delay of 0 less its hold slack, counted from the clock arrival at the
reference register of its clock, so each input may change up to its hold
slack before that arrival.

==============  ============  =====================  =====================
Port            Clock         1.125 GHz grade,       1.25 GHz grade,
                              report / read-back     report / read-back
==============  ============  =====================  =====================
``scan_in[0]``  ``ring_clk``  +13.9 / +13.6 ps       +15.7 / +15.3 ps
``scan_in[1]``  ``clk``       +18.9 / +18.4 ps       +14.6 / +15.1 ps
``scan_in[2]``  ``clk``       +15.3 / +14.9 ps       +18.2 / +18.6 ps
``scan_in[3]``  ``clk``       +18.7 / +18.3 ps       +20.3 / +20.8 ps
``scan_in[4]``  ``clk``       +17.1 / +16.6 ps       +22.9 / +23.4 ps
``scan_in[5]``  ``clk``       +24.6 / +24.1 ps       +17.6 / +18.0 ps
``scan_in[6]``  ``clk``       +19.3 / +18.8 ps       +23.0 / +23.5 ps
``scan_in[7]``  ``clk``       +15.5 / +15.1 ps       +23.6 / +24.1 ps
==============  ============  =====================  =====================

The shipped constraints fix the reference register that the write-back
picked on the SS wires, while the repository's constraints choose it afresh
in each session, so the two reports differ by the gap between the two
registers' clock arrivals, at most 0.5 ps here. The read-back's figures are
those of the views that you time. At SS the read-back gives at least
+30.6 ps (``scan_in[7]``) in the 1.125 GHz grade and +44.8 ps
(``scan_in[0]``) in the 1.25 GHz grade.

Power and IR drop
-----------------

The sign-off's power analysis gives the block 73.75 mW in the 1.125 GHz
grade and 84.02 mW in the 1.25 GHz grade, at the typical corner (TT, 0.7 V)
in the functional mode. It takes its activity from the sustained workload run of the
testbench (``test=workload``) with ``clk`` at the grade's period, simulated
without cell delays, so glitch power is left out. The figures below are from
the release 1.4 runs.

==============================================  ================  ================
Part                                            1.125 GHz (mW)    1.25 GHz (mW)
==============================================  ================  ================
Sequential cells                                13.01             14.80
Combinational logic                             12.92             15.68
Clock network                                   3.58              4.09
SRAMs, from their Liberty view                  16.24             17.95
SRAMs, estimate for each of seven               28.00             31.50
Total                                           73.75             84.02
==============================================  ================  ================

The SRAM's Liberty view is the kit's typical one only, and its power is not
a measured figure. The sign-off therefore adds the specification's estimate
of 4 mW to each SRAM instance on top of its Liberty power, and power and drop
are estimates. The 1.25 GHz grade adds 4.5 mW, the 4 mW scaled with the clock
and rounded up. In the 1.125 GHz grade the five alignment SRAMs drew 3.18 to
3.20 mW each from their Liberty view, and in the 1.25 GHz grade 3.52 to
3.55 mW. The two capture SRAMs drew 0.13 mW each in both, nearly all of it
leakage. Internal, switching and leakage power add up to 45.75 mW in the
1.125 GHz grade and 52.52 mW in the 1.25 GHz grade, the totals without the
estimate.

Static drop was analysed with ideal supplies at the 18 M7 pin straps of each
rail, every instance drawing its share of the grade's power and every SRAM
its Liberty power plus the estimate.

=========  =====  ==========  ==============  ==============================================
Grade      Rail   Worst drop  Share of 0.7 V  Place
=========  =====  ==========  ==============  ==============================================
1.125 GHz  VDD    3.67 mV     0.52%           ``clkbuf_leaf_10_clk``, (41.96, 9.45) um
1.125 GHz  VSS    4.30 mV     0.61%           ``_078376_``, (42.12, 9.18) um
1.25 GHz   VDD    4.83 mV     0.69%           ``clkbuf_leaf_148_clk``, (182.36, 83.97) um
1.25 GHz   VSS    4.24 mV     0.61%           ``_063947_``, (20.28, 58.86) um
=========  =====  ==========  ==============  ==============================================

The specification's limit of 2.5% per rail covers the whole static drop from
the chip's supply to the cells, and the drop of your grid down to the block's
M7 straps adds to the figures above. The block takes at most 0.61% in the
1.125 GHz grade and 0.69% in the 1.25 GHz grade, under a third of the limit.
That leaves at least 1.8 points of the 2.5% (12.6 mV of 0.7 V) on each rail
for your grid, whichever grade you place.

SRAMs
-----

The block holds seven 256 by 64 single-port SRAMs (the kit's
``fakeram_256x64``), each 16.72 by 42.0 um with all its pins on M4 along one
edge. The block's constraints derate their typical timing view by 10% early
and late, twice the derate of the other cells. Positions are the lower left
corners in the final DEF, the same in both grades. The clock lead is how far
each SRAM's clock pin is ahead of the mean clock of the registers that drive
it, from the layout's report on its routed and extracted database after the
ECO (``5_4_eco_sram_clocks.rpt``). Both come from the layouts of the release
1.4 runs.

====================================  ==========================  =================  ===========  ===================  ===================
Instance                              Role                        Position (um)      Orientation  Lead SS / FF,        Lead SS / FF,
                                                                                                  1.125 GHz            1.25 GHz
====================================  ==========================  =================  ===========  ===================  ===================
``u_align.g_term[0].u_buffer.u_ram``  alignment buffer, term 0    (44.550, 1.104)    R0           90.7 / 56.2 ps       134.3 / 86.1 ps
``u_align.g_term[1].u_buffer.u_ram``  alignment buffer, term 1    (61.398, 1.104)    MY           97.9 / 63.4 ps       122.0 / 75.7 ps
``u_align.g_term[2].u_buffer.u_ram``  alignment buffer, term 2    (96.174, 1.104)    R0           97.6 / 63.9 ps       118.3 / 73.9 ps
``u_align.g_term[3].u_buffer.u_ram``  alignment buffer, term 3    (113.022, 1.104)   MY           150.2 / 92.2 ps      108.1 / 65.0 ps
``u_align.u_xbuffer.u_ram``           alignment buffer, x         (147.798, 1.104)   R0           94.3 / 59.6 ps       105.4 / 62.8 ps
``u_capture.u_xmem.u_ram``            capture of the aligned x    (128.034, 80.544)  MY           79.9 / 53.3 ps       93.4 / 56.6 ps
``u_capture.u_obsmem.u_ram``          capture of the observation  (162.810, 80.544)  R0           138.6 / 86.7 ps      94.1 / 57.0 ps
====================================  ==========================  =================  ===========  ===================  ===================

An SRAM in R0 has its pins on its west edge, and one in MY on its east edge.
Terms 1 and 2, term 3 and the x buffer, and the two capture SRAMs face each
other across channels of 18.056 um, and term 0 faces west into the logic.
The specification asks for a lead of at least 45 ps at FF. Each SRAM clock
pin is driven off the ``clk`` tree by a cell of its own, a buffer for an
alignment SRAM and a copy of the capture clock gate, with the same enable,
for a capture SRAM. In the 1.25 GHz grade all seven cells hang on the net at
the root of the tree (``clknet_0_clk``). In the 1.125 GHz grade only those of
term 3 and of the observation capture SRAM do, and the other five hang one
buffer further down (``clknet_1_0_0_clk``), so the leads are uneven. The
smallest lead at FF is 53.3 ps in the 1.125 GHz grade and 56.6 ps in the
1.25 GHz grade, both at the capture SRAM of the aligned x.

Resets
------

Each copy has two active-low asynchronous reset inputs, ``rst_n`` for the DSP
domain on ``clk`` and ``ring_rst_n`` for the ring node on ``ring_clk``, and
each passes through a two-flop synchronizer inside the block. Hold each low for
at least 12 ns, three ``ring_clk`` periods, so that the other domain sees it.
At power-up, hold both low together for at least 12 ns while both clocks run.
After that you can apply either alone while the other domain runs.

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
one synchronous pair, with the 20 ps between the two pins in the uncertainty
between the clocks, and time ``scan_en`` as an input. The shift constraints
of release 1.4 carry that budget in both grades (47 ps of setup and 28 ps of
hold uncertainty between the clocks, both ways).

Scan chains
-----------

Every register is a mux-D scan cell, and the layout stitches the cells into
eight chains by location. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The figures below come from the chain reports of the release
1.4 runs, and the two grades' layouts have the same lengths, domains and
lockup latch.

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

Once the clock tree is built, the layout orders each chain again within its
segments by each hop's hold margin (the specification, section Clocking and
scan). Every chain keeps its length, its first and last cells and its lockup
latch, but the order of the cells inside a chain changes with the layout and
differs between the grades. Take the chain order for your patterns from the
shipped netlist of the grade that you place.

The ASAP7 scan cell has an inverting output only, and each cell's output
drives the next cell's scan input, so a chain inverts a bit once per cell. A
bit leaves chains 0 and 1 inverted and chains 2 to 7 as it went in. Shift
with ``scan_en`` high and both clocks at 10 ns, their pins within 20 ps of
each other, and capture with ``scan_en`` low and both clocks pulsed together.
The project's scan shift test (``make scan_shift``) shifts every chain of the
final netlist in this way with random functional inputs, once in phase and
once with ``clk`` 400 ps behind ``ring_clk``, and checks that each chain has
its length. Midway it stops both
clocks, lowers ``scan_en`` for four periods and raises it again. It checks
that every ``scan_out`` is low while ``scan_en`` is low, that each shows its
chain's last bit one period after ``scan_en`` rises, and that the chains then
go on with no bit lost or gained. It asserts that every compare of
``scan_out`` comes at least one test period after the last change of
``scan_en``. The test does not simulate a capture, whose response would need
a pattern generator's expected values.

The test mode's constraints time the lockup latch's paths like any other,
and the scan timing report (``make report_scan_timing``) lists them. On the
layouts and the sign-off's parasitics of the release 1.4 runs it gave the
following in the test mode.

==============================  ===========  ===========  ===========  ===========
Path                            1.125 GHz grade           1.25 GHz grade
------------------------------  ------------------------  ------------------------
\                               Setup SS     Hold FF      Setup SS     Hold FF
==============================  ===========  ===========  ===========  ===========
Into ``scan_lockup_0``          +4,892.2 ps  +32.8 ps     +4,891.7 ps  +32.1 ps
Out of ``scan_lockup_0``        +4,776.0 ps  +4,970.0 ps  +4,717.4 ps  +4,994.4 ps
==============================  ===========  ===========  ===========  ===========

The same report times the capture cycle between the two clocks. Every D pin
of a scan cell that a register of the other clock reaches is a receiver, 243
in the ``clk`` domain and 211 in the ``ring_clk`` domain, and each is timed
with no exception. Each path between the clocks takes 28 ps of hold
uncertainty, the clocks' own 8 ps and the 20 ps between the two pins, so a
receiver's slack is the margin that remains beyond 20 ps either way. The
report reads the uncertainty that the timer applies on the worst setup and
the worst hold path of each direction between the clocks, at SS, TT and FF,
and fails unless it is 47 ps for setup and 28 ps for hold. The report also
gives the two trees' mean arrivals at the registers on each side.

=========  ============================  ================  ================  =============================
Grade      Receivers                     Hold at SS        Hold at FF        Mean arrival, launch / capture
=========  ============================  ================  ================  =============================
1.125 GHz  243 of ``ring_clk`` in        +92.5 ps          +16.2 ps          293.2 / 298.2 ps at SS,
           ``clk``                                                           170.7 / 186.1 ps at FF
1.125 GHz  211 of ``clk`` in             +42.8 ps          +17.8 ps          298.0 / 293.2 ps at SS,
           ``ring_clk``                                                      186.0 / 170.7 ps at FF
1.25 GHz   243 of ``ring_clk`` in        +95.8 ps          +16.4 ps          278.0 / 276.8 ps at SS,
           ``clk``                                                           162.2 / 177.1 ps at FF
1.25 GHz   211 of ``clk`` in             +37.2 ps          +16.4 ps          276.9 / 277.9 ps at SS,
           ``ring_clk``                                                      177.2 / 161.8 ps at FF
=========  ============================  ================  ================  =============================

The layout matches the ``ring_clk`` tree to the ``clk`` tree with a chain of
buffers at its root (the specification, section Ring clock latency). The ECO
sets the chain on its extracted wires by the hold that the receivers lack
against its 12 ps margin at SS and FF, and then repairs the receivers that
still lack it in its test-mode pass, with 40 ps of hold uncertainty between
the clocks (8 ps, the 20 ps budget and its 12 ps). It settled on seven BUFx4
in the 1.125 GHz grade and six in the 1.25 GHz grade. The mean ``ring_clk``
arrival over the registers less the mean ``clk`` arrival was then as follows,
from the ECO's report of the ring clock (``5_4_eco_ring_clock.rpt``) and from
the scan timing report on the sign-off's parasitics.

=========  ===============  ==================  ==================
Grade      Ring clock       ECO, SS / FF        Sign-off, SS / FF
=========  ===============  ==================  ==================
1.125 GHz  7 BUFx4          -5.7 / -15.9 ps     -5.5 / -15.8 ps
1.25 GHz   6 BUFx4          +2.1 / -14.0 ps     +1.8 / -14.1 ps
=========  ===============  ==================  ==================

The ECO's 12 ps hold margin is met as the sign-off measures it, with +12.7 ps
at FF in both modes and both grades. The ECO checks its result in both modes
against the margin and repairs hold again where an endpoint lacks it. The
margin allows for flat timing at your chip reading hold inside the block a
few ps worse than the block alone. The earlier ring clock at FF gives the
DSP-side receivers their smallest margin, +16.2 ps at
``u_update.coefficients[0]`` from ``u_ring.coefficients[0]`` in the
1.125 GHz grade and +16.4 ps at ``u_update.coefficients[39]`` from
``u_ring.coefficients[39]`` in the 1.25 GHz grade, where the ring side has
the same +16.4 ps at ``u_cdc.result_at[25]``. Every receiver lies at least
3.5 ps above the worst hold path of the test mode.

``scan_en`` reaches all 7,289 test inputs, the ``SE`` pins of the 7,282 scan
cells and the test enables of the seven clock gates, within the test cycle.
The scan timing report counts each arrival from the ``clk`` edge at the clock
port, with the 5,000 ps outside the block included, and gives the tree as the
latest arrival less the arrival at the ``scan_en`` port. The layout bounds the
tree by half a shift period from the port (section Timing exceptions).

==========================================  ===================================  ===================================
Figure                                      1.125 GHz grade                      1.25 GHz grade
==========================================  ===================================  ===================================
Latest arrival at SS                        6,171.8 ps, a tree of 851.8 ps       6,267.4 ps, a tree of 970.6 ps
Worst setup slack at SS                     +4,023.9 ps                          +3,879.7 ps
                                            (``u_align.sample_high[13]``)        (``u_ring.step[4]``)
Worst hold slack at FF                      +43.0 ps (``u_update.hold[305]``)    +36.2 ps
                                                                                 (``u_basis.filter_terms[88]``)
Clock gates, setup at SS / hold at FF       +4,178.4 / +130.4 ps                 +3,946.7 / +239.6 ps
To ``scan_out`` in two periods, setup at    +9,289.5 / +121.8 ps                 +9,186.1 / +166.6 ps
SS / hold at FF
==========================================  ===================================  ===================================

The scan outputs, timed from the last cell of each chain, have at least
+4,781.8 ps of setup at SS and +52.7 ps of hold at FF in the 1.125 GHz grade,
and +4,791.2 ps and +56.7 ps in the 1.25 GHz grade.

In the test mode the release 1.4 runs gave a worst setup slack of +4.02 ns at
SS in the 1.125 GHz grade, from ``scan_en`` to the ``SE`` pin of
``u_align.sample_high[13]``, and +3.88 ns in the 1.25 GHz grade, at the
``SE`` pin of ``u_ring.step[4]``. The worst hold slack of the test mode is
+12.7 ps at FF in both grades, on the same scan shift hop as in the
functional mode, from ``u_basis.sample_line[2][17]`` to the scan input of
``u_basis.sample_line[2][19]`` (1.125 GHz) and from
``u_basis.sample_line[3][9]`` to that of ``u_basis.sample_line[3][13]``
(1.25 GHz).

Checks
------

``make handoff`` reads every view back, each in a session of its own, and
fails at the end when any read-back failed. It checks the following:

- The final DEF beside the GDS must equal the level's released database by
  its sha256 (specification, section Released databases). Otherwise the
  hand-off stops before it reads the sign-off run or writes any view.
- The sign-off run must end in SIGNOFF PASS, in both grades, and its summary
  must name the final layout and each mode's constraints file by hashes equal
  to those of the files here, with the grade's period and port budgets as the
  build sets them. Its SS and FF parasitics must have been written between the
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
  a difference over 0.5 ps, unless ``flow/handoff_differences.tsv``
  (``flow/handoff_differences_1250.tsv`` for the 1.25 GHz grade) lists it at
  that endpoint with its cause and a bound that it stays within. A listed row
  that matches no difference fails too.
- The status file (``flow/handoff_status.tcl``) reads every pending list and
  names the level's rows. It stops when a list is missing or has a line that
  is not a key and a reason. Rows of CI's early runs judge no full sign-off
  and are left out.
- In the 1.25 GHz grade, ``make outline_match`` compares its abstract with
  the 1.125 GHz grade's: the cell name, the outline, and every pin's name,
  direction, layer and shapes.

OpenSTA's ``report_lib_cell`` crashes on the models' clock tree path arcs,
which have no related pin, so the check lists the ports and arcs itself.

Not checked by the target: the GDS against the abstract beyond the byte
comparison, the netlist against the GDS (LVS is part of the block's
sign-off), the SPEF against a second extractor, and the models against flat
timing of a top.
