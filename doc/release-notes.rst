Ballarat-DPD release notes
==========================

Release 1.7 (in progress)
-------------------------

Release 1.7 is to release every level from one commit: both grades, ECO 1,
the derivative and ECO 2. That run has not been made yet.

Saturation status after ring resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reset cleared ``SATURATION`` and lost the events that an earlier
readback's fill had put there and firmware had not cleared, at every level
with the saturation status. ``eco/saturation.patch`` is mended, and ECO 1, the
derivative and ECO 2 are laid out again from it (run record Saturation status
after ring resets, ``runs/2026-12-22-saturation-store.rst``).

- The DSP domain keeps a store, the OR of every readback's copy, through a
  reset of either domain alone, and the first readback after a ring reset
  reports it again with the new events (specification, section Saturation
  status, Resets; interface, section Saturation status). An event that a
  fill put into ``SATURATION`` is never lost by a sequence of readbacks, DSP
  resets and ring resets, though the first readback after a ring reset can
  report again an event that you had read and cleared. Without a ring reset
  no event is reported twice. The old set-back of the last copy into the
  flags is gone, so on ECO 2 nothing but a clip sets the held state.
- ECO 1 on the 1.125 GHz grade: ``make eco1`` ran the same stage on the same
  database (release 1.4's, unchanged). New final DEF, sha256 177a4675...; it
  adds 155 cells and reroutes 348 nets, against goals of 169 and 380 set from
  this layout, since the first patch's goals (135 and 310) could not hold.
  SIGNOFF PASS with 30 checks passed and with ``--release`` 31, 8 of 8
  faults caught, and its hand-off passed its gate and read-back. Take ECO
  1's views, netlist and scan order from the new hand-off.
- The derivative K3: laid out again from synthesis by its own flow, with the
  same port band, outline, pins, SRAM places and spare grid. New final DEF,
  sha256 5865600d...; SIGNOFF PASS with 29 checks passed and with
  ``--release`` 30, setup +25.5 ps at SS, east outputs +175.2 ps, hold
  +12.7 ps, and its hand-off passed its gate and read-back. Take its views,
  netlist and scan order from the new hand-off.
- ECO 2 on the new derivative: the stage takes ``ID`` bit [8]'s complement
  from a spare inverter, since the new netlist has no inverter before that
  register, and uses 23 spares (11 on the ring side, 12 on the DSP side),
  routes 56 nets anew against the goal of 80, and leaves the ring group 5
  flip-flops and 11 gates. The new flip-flops join chains 0, 3 and 4. SIGNOFF
  PASS with 30 checks passed, ``frozen`` 6 of 6, 18 of 18 faults. ECO 2 is
  still not released, and has no pinned DEF or hand-off.
- The faults ``store_not_reported`` and ``store_cleared_by_dsp_reset``
  replace ``no_set_back`` at each of the three levels, and the bench stops
  both.

Clip hold and the derivative's renewed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's renewed layout, now superseded by the layout with the
saturation store, was signed off at commit 74ca68e with SIGNOFF PASS, and on a rebuild of the same hash
at commit 1613ce9 it passed with ``--release`` and its hand-off passed its
gate and read-back (run record of the renewed layout,
``runs/2026-12-21-k3-port-band.rst``). ECO 2's goals were set by its trial
round in metal (run record ECO 2 trial round in metal), and its sign-off is
recorded in ``runs/2026-12-21-eco2-signoff.rst``.

- ECO 2 adds the clip hold to the derivative in metal only
  (specification and interface, sections Clip hold). ``FREEZE`` [1]
  (``clip_hold``) is carried by a commit like freeze. Once it is active, a
  clipped output sample stops the coefficient updates until the next commit
  or coefficient load, and a readback does not end the hold. ``ID`` reads
  0xBA11_0303. Version 2 firmware never sets bit [1] and sees no change.
- To use it, set ``FREEZE`` [1] with your usual commit. When ``SATURATION``
  shows output clipping and the updates have stopped, lower the step by a
  commit or restore the coefficients by a load, either of which ends the
  hold. A commit that clears ``FREEZE`` [1] ends it for good.
- The macro is still ``ballarat_dpd_k3``, with the renewed derivative's LEF
  size, pins and pin order, and ``make eco2_handoff`` compares its abstract
  with the derivative's. Its netlist, GDS, parasitics, timing models and
  scan order are its own, so take every view from ECO 2's hand-off
  (integration notes, section ECO 2).
- ``make eco2`` builds it on the derivative's final database after checking
  that database's sha256 by level. On the renewed layout it used 22 spare
  cells, 10 on the ring side and 12 on the DSP side, three of them spare
  BUFx2 kept for the hold of the DSP-side copy, and adds, removes, resizes
  and moves no cell. The sign-off's frozen check holds the base layers,
  ports, pins, pin order, outline and clock tree, and counts the nets
  rerouted against a goal of at most 80, set from the trial round's 73 (run
  record ECO 2 trial round in metal).
- The three new flip-flops join the scan chains by metal, and six end cells
  move to the next chain, so that the chains are again within one register
  of each other.
- ``make eco2_signoff`` runs ECO 2's sign-off and the project's scripts on
  its sources, its layout netlist and its layout, and ``make signoff`` runs
  it after the derivative. The spare check takes the list of used spares and
  stops on a list that leaves one out (``make eco2_spares_unlisted``).
- The configuration lists ten clip hold faults beside ECO 1's seven, and the
  bench stops all 17 (run record Sources, bench, faults and netlist of
  ECO 2).

- The derivative K3 has a renewed layout with every port register fixed
  within 5.0 um of its own core edge before global placement, and the
  floorplan check holds them there (specification, sections Floorplan and
  Port band of derivative K3). Its east outputs have +166.9 ps of setup at
  SS, 0.7 um from pin to pin, where release 1.6 had +98.3 ps. Outline, pins,
  SRAM places, spare grid and RTL are those of release 1.6, but the
  placement is new, so views, netlist and scan order must come from the
  renewed layout. Release 1.6's layout of the derivative is superseded.
- The block's released layouts keep their output register with the
  correction filter, over 120 um from the ``y_out`` pins in the 1.125 GHz
  grade, because ECO 1 and the chip build on them. The specification and the
  integration notes give its place and the east port path (+80.8 ps at SS
  over 113.9 um in the 1.125 GHz grade).
- ``flow/released_defs.tsv`` pins the full sha256 of every released level's
  final DEF: both grades of release 1.4, ECO 1 of release 1.6 and the
  derivative's renewed layout, with release 1.6's derivative as a superseded
  row. ``make signoff`` checks every level that it builds, each ECO checks
  its start, and ``make handoff`` stops unless the shipped DEF is the
  released one.
- The hand-off's status file names the level's rows of ``tb/pending``. A
  level with a row passes the sign-off command but is not signed off at
  every target, and only a level with none is called signed off. The status
  files of releases 1.4 and 1.6 read "Signed off" for the 1.25 GHz grade too,
  which is not signed off at every target.
- CI runs the early sign-off on every level, ECO 1's on its patched
  synthesized netlist. One row of ``tb/pending`` covers that early run,
  where the two ``scan_en`` to ``scan_out`` multicycles have no path before
  the chains are stitched.
- The spare check stops on a bad input of each of its branches, cut from the
  derivative's DEFs (``make test_spares``), and takes a list of the spares
  that an ECO uses (``SPARES_USED``).
- The derivative's synthesis and layout read the period and port budgets
  from its own sign-off configuration, and its spare count comes from the
  spare grid over its core rather than a typed number. Both leave its
  ``core_size.mk`` as it was.

Release 1.6
-----------

Release 1.6 is commit c47eacc. It releases every level from that one commit:
both grades of the block, ECO 1 on the 1.125 GHz grade with its output
samplers at their drivers, and the new derivative K3. One clean checkout of
c47eacc, with the locked files beside it, ran ``make signoff
SIGNOFF_ARGS="--record -j 7"`` (the 1.125 GHz grade, then ECO 1, then the
derivative) and ``make GRADE=1250 signoff SIGNOFF_ARGS="--record -j 7"``
side by side, then ``--release`` on each level and ``make handoff`` for each
of the four (run record Release 1.6). Every level gave SIGNOFF PASS with and
without ``--release``, every project script passed, and each hand-off passed
its gate and read-back. The one project row is the 1.25 GHz grade's
utilization after routing, 56.56%, as in release 1.4. The 1.125 GHz grade,
ECO 1 and the derivative are signed off. The 1.25 GHz grade passes the
sign-off command but is not signed off at every target, because of that row.

- Both grades' final DEFs are release 1.4's byte for byte: ``make
  check_release_def`` compares each with the sha256 in
  ``flow/released_defs.tsv``, and ``make signoff`` and the ECO stage run it
  before they go on. Their views are those of release 1.4.
- The derivative K3 is a macro of its own, ``ballarat_dpd_k3``: K = 3 with
  ECO 1's saturation status, ``ID`` 0xBA11_0203, six SRAMs, a die of 178.47
  by 113.40 um, and 368 spare cells for later fixes in metal only
  (specification and interface, sections Derivative K3; integration notes,
  section Derivative K3). Its scan patterns and views come from its own
  netlist and hand-off.
- ECO 1 places each new register that samples a start net at that net's
  driver: the five output samplers now sit 0.3 to 2.2 um from their drivers,
  where release 1.5 had up to 20.0 um. The ECO adds 124 cells and reroutes
  285 nets (127 and 275 in release 1.5). Its layout changed, so take ECO 1's
  views, netlist and scan order from release 1.6.
- Three of those samplers read their select through gates of the patch's
  synthesis, because the start holds only the complement of those nets:
  ``clipped_below[0]`` through an AO21 and an inverter over three start nets,
  ``clipped_below[1]`` and ``clipped_valid`` through an inverter each. Those
  start nets gained a gate input rather than a flip-flop input, and the east
  outputs have +80.3 ps at SS, against +80.8 ps in release 1.4. The patch
  stays. An inverter input (0.599 fF at SS) loads a net about as much as the
  sampler's data pin (0.533 fF), ``clipped_below[0]`` has no single net to
  take, and the 0.5 ps moved with the mean clock arrival from which the port
  budgets count, not with the sampled nets' load (README, section ECO 1).
- ECO 1's and the derivative's configurations list seven faults of the
  saturation status (``tests/faults``), and the bench stops each of them.
- ``make accumulator_reset`` binds a check into every correlator that holds
  its accumulator at zero from a DSP reset to its first product. It runs on
  every level's RTL in the project's scripts and in CI.
- The entries that every level shares stand in
  ``signoff/ballarat_dpd_common.toml``, which each level's configuration
  includes.

Release 1.5 (ECO 1, 1.125 GHz grade)
------------------------------------

Release 1.5 adds the saturation status to the released 1.125 GHz layout as
ECO 1, an all-layer functional ECO. Its layout and sign-off were made by
``make eco1_signoff`` from a clean checkout of commit 96aa3e5, and its
project scripts and hand-off in the same checkout at commit c5e91ce, whose
ECO inputs are unchanged (run record Release 1.5, ECO 1). The sign-off gave
SIGNOFF PASS with and without ``--release``, ``frozen`` and ``goals``
included. The 1.25 GHz grade stays at release 1.4, without the flags.

- ``SATURATION`` at 0x0E (R/W1C) holds a sticky bit for each coefficient
  that an update clamped at 14 bits and one for an output sample clipped at
  16 bits, and ``ID`` reads version 2 (interface specification, section
  Saturation status). Send a readback, read ``SATURATION`` with the
  coefficients, and write back what you read to clear it.
- Ports, pins, pin order, outline, latency and every other register and
  command are those of release 1.4. No start cell was removed, resized or
  moved: the ECO added 127 cells and rerouted 275 nets.
- The ECO's build reads the released RTL, model and testbench, and
  ``eco/saturation.patch`` changes a copy of them, so ``make`` still rebuilds
  release 1.4 from the project's own sources.
- The scan chains hold 7,311 registers, 914 in seven chains and 913 in one,
  and 63 registers changed chain at the chain ends, so scan patterns must
  come from the release 1.5 netlist.

Release 1.4
-----------

Release 1.4 is commit 4f750c5. Both grades pass the sign-off command, with
SIGNOFF PASS with and without ``--release``, from one clean checkout (run
record Release 1.4 runs of commit 4f750c5). The 1.125 GHz grade is signed off.
The 1.25 GHz grade is not signed off at every target, because its utilization
after routing (56.56%) is a listed miss after three attempts: synthesis at
800 ps gives about 300 um\ :sup:`2` more logic than at 889 ps, so its
scan-swapped netlist already fills 54.91% of the shared core before the clock
trees, repair and hold buffers add theirs. Both grades' hand-off views come from those runs.
The RTL, pins, SRAM positions and outline are those of release 1.3. Commit
2601b9d renews the hand-off read-back's list of differences from these runs
and changes no view.

- The testbench runs ``ring_clk`` asynchronous to ``clk`` at every grade: a
  period near 4.000 ns drawn per test and seed, printed in each run's first
  line. The 1.25 GHz grade's bench, gate-level simulation, coverage and
  mutant runs now pass, and both grades' crossings are judged alike.
- The test mode carries the chip's 20 ps budget between the ``clk`` and
  ``ring_clk`` pins of each copy. Your chip must hold the two test clock
  pins of each copy within 20 ps of each other (integration notes). The
  scan timing report holds the uncertainty between the two clocks to 47 ps
  for setup and 28 ps for hold at SS, TT and FF.
- The ECO times the wires that OpenROAD extracts with the vias' resistance,
  as the sign-off does, and repairs hold in a second round wherever an
  endpoint is under its 12 ps margin in either mode. Hold at FF is +12.7 ps
  in both modes of both grades, where release 1.3 had at worst +13.9 ps
  (1.125 GHz) and +11.2 ps (1.25 GHz, test mode).
- Hold repair no longer pads endpoints that already meet its margin. The
  final layouts hold 1,344 hold buffers (1.125 GHz) and 1,550 (1.25 GHz),
  against 1,593 and 1,797 in release 1.3.
- Both grades are held to the specification's 54 +- 2 points of utilization.
  The 1.25 GHz grade places at 70% density, places at 55.72% and routes at
  56.56%, over the band, and stands in ``tb/pending`` with that figure.
- The layout bounds ``scan_en``'s tree by half a shift period, in place of
  the crossing bound that it took from its ``ring_clk`` input delay.
- ``make signoff`` and ``make ci`` fail with the sign-off's own exit status,
  and the hand-off ships both grades only from SIGNOFF PASS.
- A pending row names the one failing line that it accepts, and every check
  that holds failures to the rows compares that line.
- The run record quotes the report lines behind each figure of the documents
  (``scripts/record_lines.py``), the placed utilization among them, and each
  check seen failing keeps its bad input under ``tests/``.

The scan chains' order and the hold buffers are new in both grades, so scan
patterns and any timing model of the block must come from the release
netlist and views.

Release 1.3
-----------

Release 1.3 is commit 0b2b69d. It adds a 1.25 GHz speed grade beside the
1.125 GHz grade: the same RTL, ports, pin positions, SRAMs and outline, closed
with ``clk`` at 800 ps. ``make`` builds the 1.125 GHz grade as before, and
``make GRADE=1250`` builds the new one into ``build/grade1250``, from its own
design file and sign-off configuration. Both grades read one pair of
constraint files, which take the period and the port budgets from the
sign-off configuration's mode variables.

``make signoff`` in a clean checkout of that commit gave SIGNOFF PASS for the
1.125 GHz grade with the locked limits, the outline goal and the run record
judged, and SIGNOFF OPEN for the 1.25 GHz grade. Every script of the project
passed in both. The 1.25 GHz grade is not signed off. Its only failures are
the testbench's check that commands cross at 6 or more of 8 phases of
``clk``, which cannot pass while the testbench runs ``ring_clk`` at exactly
five periods of 800 ps, and the coverage, mutant and gate-level runs that
need that test. They stand in ``tb/pending``, and the grade's views ship
marked as not signed off. The run record is
``runs/2026-12-20-release-1.3.rst``, and the design review's rows R26 to R29
give each risk with its failing case.

What changed and why:

- The 1.25 GHz grade: ``signoff/ballarat_dpd_1250.toml`` with the locked
  limits of its name, ``design_1250.json`` and the ``GRADE`` variable of
  make. The released RTL met 800 ps without change (setup +24.3 ps at SS).
  Its port budgets keep each port's share of the period: west 360 ps, south
  400 ps, east 520 ps.
- Both grades: the layout orders each scan chain again once the clock tree
  is built, by each hop's hold margin, which removes about 1,000 hold buffers
  from each grade and brings the 1.25 GHz grade's utilization after routing
  to 56.96%, inside its 55 +- 2 points. Chain lengths, scan ports and the
  lockup latch are unchanged, but the order of the cells inside a chain is
  new, so your scan patterns must come from this release's netlist.
- The hand-off of the 1.25 GHz grade ships from a sign-off whose only
  failures stand in ``tb/pending`` and writes ``ballarat_dpd_status.txt``
  beside the views, which says that they are not signed off and lists the
  open items. The 1.125 GHz grade's hand-off still needs SIGNOFF PASS.
- ``make outline_match`` checks that the two grades' LEF outlines and pins
  are identical, so either grade drops into the same chip floorplan.
- ``make ci`` runs every step for both grades.

Main figures of the release runs:

=============================  ===================  ===================
Figure                         1.125 GHz            1.25 GHz
=============================  ===================  ===================
Setup at SS                    +34.0 ps             +24.3 ps
Hold at FF, both modes         +13.9 ps             +11.2 ps
Cells placed                   54,307               57,822
Cell area                      7,990.9 um2          8,371.8 um2
SLVT share                     11.80%               17.85%
Utilization after routing      55.34%               56.96%
Power (estimate)               74.1 mW              84.5 mW
Static drop                    0.53%                0.58%
=============================  ===================  ===================

The README gives the full table. The known limits of 1.2 below still hold
for both grades.

Release 1.2
-----------

Release 1.2 is commit 9ddc2f8. It makes the test mode cover the capture cycle
as well as the shift, lets the hand-off ship only views that were signed off,
and ties every figure of the documents to a run. The RTL, the outline, the
pins and the SRAM placement are those of 1.1. ``make signoff`` in a clean
checkout of that commit gave SIGNOFF PASS with the locked limits, the outline
goal and the run record judged, and every script of the project passed.
``signoff run signoff/ballarat_dpd.toml --release`` on the same build passed,
and ``make handoff`` built and read back every view. The run record is
``runs/2026-12-20-release-1.2.rst``, and the design review's rows R23 to R25
give each fault with its failing case.

What changed and why:

- The test mode (the sign-off mode ``shift``) times the capture cycle as well
  as the shift. ``scan_en`` is an input with half the 10 ns test period
  outside the block, both clocks are in phase, and the hold cut into the
  DSP-side receivers of ring data is gone. In 1.1 ``scan_en`` was held high by
  case analysis and the cut was true only while shifting, so a capture pulse
  could load a new ring value into a coefficient or setting register.
- The layout delays the ``ring_clk`` tree to the ``clk`` tree's arrival with
  seven buffers at its root, set on extracted wires in the ECO, and the ECO
  repairs hold in the test mode too (89 buffers). In 1.1 the ``ring_clk``
  tree reached its registers about 140 ps earlier at SS.
- ``scan_en`` reaches ``scan_out`` in two test periods (a multicycle path).
  Change ``scan_en`` at least one test period before you next compare
  ``scan_out``. The scan shift test asserts this at each compare and pauses
  with ``scan_en`` low to check the output gates.
- The hand-off stops before it writes a view unless the sign-off run passed
  and read the same layout and constraints, and it fails on a read-back
  difference over 0.5 ps that ``flow/handoff_differences.tsv`` does not list
  by endpoint with its cause. Both modes' constraints are written and read
  back with the kit's own cell views.
- The scan timing report times the receivers between the clocks and
  ``scan_en``'s tree in place of the proof of the old hold cut.
- The open-item list of the sign-off is ``tb/pending``, beside the testbench
  and model, which are now held equal to those of release 1.1.

Main figures of the release run: setup +24.0 ps at SS, hold +13.4 ps at FF
anywhere in the block, scan inputs at least +23.7 ps of hold at FF (read-back
of the shipped views), the 243 receivers of ring data +15.0 ps of hold at FF
in the test mode with no exception, 11 exceptions over 934 endpoints (1,161 in
1.1), 55,377 cells placed, power 73.9 mW (estimate), static drop 0.52%. The
ring clock delay and the test mode's hold repair cost 7 and 89 buffers. The
README gives the full table.

The known limits of 1.0 below still hold, except that the test mode now
covers capture timing. The scan test still simulates shift only.

Release 1.1
-----------

Release 1.1 is commit 8066b4b. It changes the constraints, the ECO stage and
the hand-off of release 1.0, so that the block can be accepted by a chip team
as delivered. The RTL, the outline and the SRAM placement are those of 1.0.
``make signoff`` in a clean checkout of that commit gave SIGNOFF PASS with the
locked limits, the outline goal and the run record judged, and every script of
the project passed. ``signoff run signoff/ballarat_dpd.toml --release`` on the
same build passed, and ``make handoff`` built and read back every view. The
run record is ``runs/2026-12-20-release-1.1.rst``, and the design review's
rows R17 to R22 give each fault with its failing case.

What changed and why:

- Scan ports are timed against the clock of the scan cell at their end of the
  chain only, in both modes (``scan_in[0]`` against ``ring_clk``, the others
  and ``scan_out`` against ``clk``). In 1.0 every scan input was timed against
  both clocks, so ``scan_in[0]`` was a crossing that limited its hold margin
  and the timing models carried arcs that an integrator could only fail or
  cut.
- Hold is repaired to 12 ps at every endpoint, scan inputs included. In 1.0 the
  scan inputs kept 5 ps, and ``scan_in[0]`` had +5.6 ps at FF.
- The shift mode times ``clk`` and ``ring_clk`` as one synchronous pair, as
  the tester drives them, with one hold cut by register name into the D pins
  that ``scan_en`` deselects. In 1.0 it bounded and cut every path between
  the clocks, which hid the hold check around the lockup latch. The scan
  shift test now also runs with ``clk`` 400 ps behind ``ring_clk`` and random
  functional inputs, and a new report (``make report_scan_timing``) proves the
  cut pin by pin.
- The hand-off ships the sign-off run's own parasitics and writes the timing
  models from them. In 1.0 it extracted the SPEF afresh without via
  resistance, and the shipped views read 5 ps less setup than the sign-off.
- The run record names the worst register paths (``make
  report_worst_paths``), and figures that disagreed between documents were
  corrected.

Main figures of the release run: setup +25.7 ps at SS, hold +13.3 ps at FF
anywhere in the block, scan inputs at least +25.1 ps of hold at FF (read-back
of the shipped views, where the scan timing report gave +25.6 ps), 11
exceptions over 1,161 endpoints (14 over 1,876 in 1.0), 55,337 cells placed,
power 74.1 mW (estimate), static drop 0.52%. The README gives the full table.

The known limits of 1.0 below still hold.

Release 1.0
-----------

Release 1.0 is commit 166858c. It is the block signed off at the
specification's targets: ``make signoff`` in a clean checkout of that commit
gave SIGNOFF PASS with the locked limits, the outline goal and the run record
judged, and every script of the project passed. ``signoff run
signoff/ballarat_dpd.toml --release`` on the same build passed, and ``make
handoff`` built and read back every view. The run record is
``runs/2026-12-20-release.rst``. Later commits change only records and
documents.

The release contains:

- the RTL of Ballarat-DPD at K = 4, frozen, with its reference model,
  self-checking testbench (12 runs) and the unit tests of the correlator, the
  reset probe, the two-block ring, the four-state reset and the scan shift;
- the constraints of the functional and the scan shift mode, and the layout's
  own constraints;
- the synthesis, scan, floorplan, power grid, placement, clock tree, routing
  and ECO scripts, which rebuild the layout from the checkout;
- the sign-off configuration and the locked limits;
- the specification, the interface specification, the integration notes and
  the design review;
- the targets that build the hand-off views: GDS, LEF, Liberty at SS and FF,
  netlist, SPEF at SS and FF, the constraints of both modes and the
  accumulator loop report.

Main figures of the release run: setup +19.5 ps at SS, hold +5.6 ps at FF
(+13.3 ps inside the block), latency 8 cycles and one sample per cycle at
K = 2, 3 and 4, 55,580 cells placed in a die of 195.642 by 123.660 um, static
drop 0.50%, power 74.2 mW (estimate). The README gives the full table.

Known limits of this release:

- SRAM timing, power and drop rest on the kit's typical-only SRAM view and the
  specification's 4 mW per instance, so they are estimates.
- One RC model serves the SS and the FF parasitics.
- The scan test shifts only, with no capture patterns.
- Three mutants survive the top-level testbench: two in the accumulator
  saturation, which no port reaches, and the x buffer's SRAM enable stuck
  high, which no port shows.
- The first south transfer after a DSP reset is checked on the RTL only.
