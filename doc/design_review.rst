Ballarat-DPD design review
==========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Every finding below was fixed in
the plan before the specification was written. The last column names the
testbench run (its plusargs) or the flow check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Coefficients adapted at N = 4,096, then a commit of new taps or of
       freeze reloaded the coefficients from their ring-side values and lost
       the correction.
     - A commit carries D, step, N, lags, taps and freeze only. Coefficients
       move only on a coefficient load (specification, section Commands from
       the ring).
     - ``+test=commands +seed=1`` and ``+seed=2``: after adaptation, a commit of new taps and of freeze leaves every readback and ``y_out`` equal to the model; loads and commits meet a window end at offsets -1 to 5
   * - R2
     - serious
     - With x and the observation captured in the same cycles at D = 400,
       only 112 of 512 samples appeared in both memories, and one at D = 511.
     - The capture stores the aligned x, as the x buffer delivers it, in the
       cycles of the observation (specification, section Capture).
     - ``+test=capture``: every word of both capture memories at D = 16 and D = 511 against the model
   * - R3
     - serious
     - With \|x\|\ :sup:`2` rounded to 16 bits first, x(n - a) = 32767 and
       x(n - b) = 1025 gave a term of 0 instead of 1; about 4 in 1,000 term
       components differed.
     - \|x\|\ :sup:`2` is exact at 32 bits and each term is rounded once from
       the exact 16 by 32 bit product.
     - ``+test=lags``: the 32767 after 1025 case gives a term of 1, and rounding ties of the terms and the output, bit-exact in ``y_out``; the model's own arithmetic check in every run
   * - R4
     - minor
     - Edges 0 to 8 were counted as 8 registers of latency, which is 9.
     - Latency is the count of registers in series, both port registers
       included. The pipeline uses 8.
     - ``FIGURE latency_cycles`` in every run, with the goals of at most 10
       and no spread
   * - R5
     - serious
     - After ``rst_n`` in mid-traffic at D = 100, the SRAMs returned words
       written before the reset with their valid flags set, and the first
       coefficient step differed from the model.
     - The fill rule forces aligned data and flags to zero until the buffer
       has been written since the restart (specification, section Fill rule).
     - ``+test=resets`` with seeds 1 to 3, the SRAMs filled with ones or a pattern: DSP resets in mid-traffic at D = 100 and 511, with ``y_out``, readbacks and captures bit-exact; the sign-off's gate-level runs from random and all-ones starts
   * - R6
     - serious
     - A node leaving reset between the header and the data word took the
       data word as a header and went one word off.
     - The frame bit marks the header only, and a node out of reset waits
       for a header.
     - ``+test=resets``: a ring reset ended at each of 8 word positions of back-to-back frames, then the whole register map and later frames; ``+test=ring``: headers where a data word was due
   * - R7
     - minor
     - A 3 ns DSP reset could be missed by the ring domain's 4 ns sampling.
     - Each reset stays low for at least 12 ns (interface, section
       Integration notes), and each handshake restarts cleanly.
     - ``+test=resets``: each reset alone for 12 ns in mid-traffic with
       ``dsp_reset`` set, transfers on both inputs at the last reset edge and
       the first edge after it, and a ring header at the first ring edge.
       ``y_out`` shows the west register's first transfer and ``ring_out``
       the header, on the RTL and the netlists. The south register's first
       transfer reaches no port, so only ``make port_reset`` checks it, on
       the RTL, with a probe on both valid registers. Patches that moved the
       south register's first transfer one edge late or early passed the
       testbench and failed the probe, and the same patches on the west
       register failed both
   * - R8
     - serious
     - A core of 170 by 106 um at 54% left 0.077 um\ :sup:`2` for each of
       48,000 logic cells.
     - The core is derived from the synthesized netlist with scan registers
       and taps, over 0.54 (specification, section Outline).
     - the floorplan check in CI, on the placed design
   * - R9
     - minor
     - A 50 ps SRAM clock offset built at SS shrank to about 30 ps at FF and
       missed the SRAM's 50 ps hold.
     - The SRAM clock pins lead their driving registers by at least 45 ps at
       FF.
     - hold at FF on every SRAM input at sign-off, and the clock report of
       the routed design
   * - R10
     - serious
     - The cycle at which a commit took effect varied with the clock phases,
       so the model could not follow ``y_out`` bit for bit.
     - The DSP domain records the counter at each command's apply edge in
       ``RESULT_AT``, and the testbench aligns the model to it.
     - every run places each command by ``RESULT_AT``; ``+test=commands`` requires commands to cross in at least 6 of 8 clock-phase bins, with ``y_out`` bit-exact across each

Second review
-------------

A second review of the plan against the requirements, after the RTL freeze,
gave four more cases. Each case held for the plan. Each has a directed test,
which was run on the design as it stood and again after the change, and the
last column gives its result on both.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R11
     - serious
     - With the coefficients converged and x near 8,000, one cycle without a
       valid observation entered the error as 0 - x(n). The path filter
       spread it into the filtered errors of the three samples before, which
       counted, so repeated gaps pushed the coefficients away instead of
       averaging out. A model written from the plan did the same.
     - Fixed. The error is zero when the observation is invalid, and nothing
       is added for a sample that does not count (specification, sections
       Error and path filter and Correlators). The model and the error unit
       follow the rule.
     - ``+test=gaps``: a plant that returns x exactly, x from 8,000 to full
       scale, observation gaps of 1 to 6 cycles with zero and with random
       data, x gaps and a commit, so every error is zero and every readback
       must equal the loaded coefficients. As the design stood, the first
       readback after 5 windows differed, and no readback matched. After the
       fix, 21 readbacks over 110 windows equal the loaded values and
       ``y_out`` equals the model
   * - R12
     - serious
     - After an odd number of commands the request toggle stood at 1. A DSP
       reset that cleared the DSP side's copy of it made the DSP side see a
       new request and apply half-written settings, a commit or a load that
       was never asked for.
     - Already handled. The DSP side's handshake registers are left out of
       the DSP reset, and follow the request toggle while the ring domain is
       in reset (interface specification, section Handshake across the clock
       domains). The wording now says that a DSP reset alone takes no
       request.
     - ``+test=resets`` with seeds 1 to 3: a 12 ns DSP reset after an odd
       number of commands, the last a load and then a commit with freeze
       clear, after an even number, and a ring reset alone after an odd
       number. ``busy`` stays clear, ``RESULT_AT`` keeps its value and every
       readback and ``y_out`` equal the model. It passed as the design stood.
       With the handshake registers put on the DSP reset, the load case read
       back a false load
   * - R13
     - serious
     - Freeze after 200 of 256 counted samples closed the correlators' clock
       gates, but the plan left open whether the sample count stopped. If it
       ran on, the window ended on frozen accumulators, and the next window
       added 256 products to the 200 old ones.
     - Already handled. Freeze changes only at a commit, which clears the
       accumulators and the sample count, and the count holds while freeze
       is set. The specification, section Windows and coefficient updates,
       now states that no window spans a freeze and when an update in flight
       is applied.
     - ``+test=window``: freeze committed at 201 counted samples, held for
       1,200 cycles, and released. A readback one edge before the update of
       the first full window after the release equals the frozen values, the
       next one differs, and both equal the model. Freeze commits one and
       seven edges after a window end drop and apply the update. It passed as
       the design stood. With the count not cleared at a commit, the
       readback before the update differed. A count that ran on while frozen
       could not be seen at the ports, since every change of freeze clears it
   * - R14
     - serious
     - A ring reset that reached a node after it had sent a header, and
       before the data word, cleared its output register. The next node took
       the zero as the data word and wrote it into its register, to be
       applied at the next commit. The plan covered a node that leaves reset
       in mid-frame, not one that enters it.
     - Fixed. The forwarding registers take the reset only at an edge before
       which ``ring_out_frame`` is low, so a header that has left is followed
       by its true data word, and one that has not is dropped with it
       (interface specification, section Register ring).
     - ``make ring_pair`` (in CI): two blocks in series, the first one's
       ring reset started at 36 positions around a write to the second
       one's ``TAPS_LOW`` in back-to-back traffic. As the design stood, RTL
       and netlist alike, a reset that took effect one edge after the header
       left wrote 00000000 at 3 positions. After the fix, 23 positions
       deliver the whole frame and 13 none. ``+test=resets`` also starts a
       ring reset at each of 8 word positions of a frame stream and checks
       that every header on ``ring_out`` is followed by its true data word

Closure review
--------------

Reading the specification against the RTL and the testbench while the design
was closed for release gave two more cases, both faults of the specification.
The specification and the model were corrected first and the testbench then
followed them. The RTL did not change. The last column gives the directed
test and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R15
     - serious
     - The specification said that a DSP reset alone returns every DSP
       register to its reset value, but the handshake registers are kept out
       of the reset on purpose and the result holding registers have none. It
       gave no edge at which the west and south ports stop and start, and did
       not say what the capture memories hold after a reset. The model kept
       every position of a capture that a DSP reset cut short, but the RTL
       writes a word at the edge after its second half is registered, and
       the reset clears that write.
     - Fixed in the specification and the model. One table gives, for each
       reset alone, what it clears and keeps and the edges at which each port
       stops and starts (specification, section Resets of one domain). A cut
       capture keeps word w when C + 2w + 1 ≤ t, and the model restores every
       later position.
     - ``+test=resets`` with seeds 1 to 3: two captures cut by a DSP reset
       200 and 241 edges after their apply edge, with 4 words around each cut
       read from both memories. With the model as it stood, every seed failed
       with 6 halves of 32 different, seed 1 reading ``CAPTURE_LOW`` of
       address 063 as 00000000 where the model gave 7ffffe47. After the fix
       all 16 reads match. ``make port_reset`` for the port edges (row R7)
   * - R16
     - serious
     - The specification gave no bound on the time from the ``COMMAND``
       data word to the apply edge, and the testbench placed each command at
       the edge that ``RESULT_AT`` reported. Patches of the RTL that applied
       every command one or three DSP cycles late passed all 12 runs, and the
       ring reset step estimated the apply edge from an average.
     - Fixed in the specification. C is the fourth ``clk`` edge after the
       request toggle changes, two ring edges after the data word, so it lies
       more than 2 T\ :sub:`ring` + 3 T\ :sub:`clk` and at most
       2 T\ :sub:`ring` + 4 T\ :sub:`clk` after it (10.667 to 11.556 ns), with
       one DSP period more in silicon for a late synchronizer (specification,
       section Commands from the ring).
     - Every run checks each placed command against the bound, and the ring
       reset step places its commands by it with ``x_in`` valid. Patches that
       applied commands one or three DSP cycles late, or one early with a
       single-flop request synchronizer, failed all 12 runs. The one cycle
       late patch gave in ``+test=commands +seed=1`` "command code 1 applied
       at DSP edge 248 (RESULT_AT 216), 12.042 ns after the ring edge that
       took its COMMAND data word"

Hand-off review
---------------

Reading release 1.0 (commit 166858c) as a chip team reads a block before it
accepts it, from its constraints, exception table, hand-off views, run records
and documents, gave six more cases. Four are faults of the constraints and
views, and two of the records. The RTL and the outline did not change. Each
row names the run that covers it, the release sign-off of commit 8066b4b
(``runs/2026-12-20-release-1.1.rst``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R17
     - serious
     - The functional constraints timed ``scan_in`` against ``clk`` and,
       by ``-add_delay``, against ``ring_clk``. ``scan_in[0]``, timed against
       ``clk``, enters the ``ring_clk`` cell at the head of chain 0, so it was
       a crossing under the 889 ps bound. It was the block's worst setup path
       in the first sign-off (+15.0 ps) and failed at -2.8 ps when hold repair
       went to 12 ps. The timing models carried arcs of every scan input
       against both clocks.
     - Fixed in the constraints. Each scan port is timed against the clock
       of the scan cell at its end of the chain only, in both modes:
       ``scan_in[0]`` against ``ring_clk`` (2,000 ps in the functional
       mode), the other inputs and every ``scan_out`` against ``clk``
       (444 ps). No scan port path crosses clocks, and the crossing bounds
       cover 211 and 244 endpoints instead of 212 and 251 (specification,
       section Timing exceptions).
     - ``make report_scan_timing``: no path from or to a scan port changes
       clock in either mode. Sign-off ``constrained`` and ``exceptions``
       passed.
   * - R18
     - serious
     - The ECO stage repaired hold to 12 ps at every endpoint except the scan
       inputs, which it cut for that pass, so the sign-off read +5.6 ps at
       ``scan_in[0]`` and the views +5.0 ps, less than the 4 to 6 ps that
       flat timing at the chip can take from a block's hold.
     - Fixed in the ECO stage. The temporary cut is gone and every endpoint
       is repaired to 12 ps. The stage inserted 264 and then 1,201 hold
       buffers (1.0: 174 and 1,222).
     - Sign-off hold at FF +13.3 ps, the worst anywhere in the block. The
       scan inputs' hold slack and earliest arrival are in the integration
       notes, section Clocks and port budgets.
   * - R19
     - serious
     - The shift constraints bounded ``clk`` to ``ring_clk`` and back by one
       shift period and cut hold between them (220 and 251 endpoints),
       although the tester drives both clocks in phase. The cut removed the
       hold check around ``scan_lockup_0``, where the two trees differ by
       about 140 ps at SS. The scan shift test ran without delays and with
       in-phase clocks, so a lockup latch of the wrong phase, or none, passed
       both.
     - Fixed in the constraints and the test. The shift mode times the two
       clocks as one synchronous pair with no clock-to-clock exception. It
       cuts hold only from ``ring_clk`` into the D pins of the 243 DSP-side
       registers that take ring data, by name, because ``scan_en`` high
       deselects those pins; without the cut they missed hold by up to
       129 ps. The scan shift test drives random functional inputs and runs
       again with ``clk`` 400 ps behind ``ring_clk``.
     - ``make report_scan_timing`` proves each of the 243 pins is the D pin
       of a scan cell that takes SI while the timer holds its ``SE`` at 1,
       and gives hold into and out of ``scan_lockup_0`` at FF. The lagged
       scan shift run failed on a copy of the netlist with the latch
       replaced by a buffer and on one with a latch of the other phase
       ("chain 0: 155 of 300 bits differ at length 911; the output fits
       length 910"), which the in-phase run passed.
   * - R20
     - serious
     - The hand-off extracted the shipped SPEF afresh without the via
       resistances that the sign-off's extraction adds. Read back, the
       shipped views gave +14.5 ps setup at SS and a minimum period of
       874.5 ps, where the sign-off said +19.5 ps.
     - Fixed in the hand-off. The SS and FF SPEF files are copies of the
       sign-off run's own parasitics, checked byte for byte, and the timing
       models are written from them. The hand-off stops when no sign-off run
       of the final layout exists.
     - ``make handoff``: the read-back equals the sign-off's hold in both
       modes at both corners and its setup at SS within 0.5 ps. Setup at FF
       differs by 0.8 ps in both modes (at ``y_out_data[22]`` and at
       ``u_error.observation_valid``), because the shipped constraints refer
       the port budgets to a register picked on the SS wires. A run whose
       layout hash was changed stopped the hand-off before any view was made.
   * - R21
     - minor
     - The README's setup and hold figures named no path, and no record of
       the release named the worst register paths of ``clk``.
     - Fixed in the records. ``make report_worst_paths`` lists the five
       worst register paths of ``clk`` for setup at SS and hold at FF from
       the sign-off's own reports, with their clock arrivals and stages.
     - The 1.1 release record, section Worst paths.
   * - R22
     - minor
     - Figures disagreed between files: over 600 ps of SRAM setup margin
       against 440 to 479 ps in the records, port register skew from the
       mean in the specification but earliest to latest in the README, a
       trial synthesis WNS of 0 against -90 ps, a 0.89 ns bench clock, SPEF
       files labelled max and min RC with one RC model, and no share of the
       2.5% drop budget for the block.
     - Fixed in the specification, the integration notes, the README and
       the records. Port register skew is the distance from the mean
       everywhere, as the sign-off measures it.
     - Documents only.

Review of release 1.1
---------------------

Reading release 1.1 (commit 8066b4b) by its delta from 1.0 and across the
hand-off, from both modes' constraints, the ECO stage, the hand-off scripts,
the release record, the README and the integration notes, gave three more
cases. The RTL, the outline and the pins did not change. Each row names the
run that covers it, the release sign-off of commit 9ddc2f8
(``runs/2026-12-20-release-1.2.rst``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R23
     - serious
     - Full scan captures with ``scan_en`` low while the tester pulses
       ``clk`` and ``ring_clk`` together. The ``ring_clk`` tree reached its
       registers about 140 ps before the ``clk`` tree at SS, so the ring
       registers changed before the DSP-side receivers closed hold, and the
       first capture pulse of a pattern could load a new ring value into a
       coefficient or setting register. The shift constraints hid it with a
       hold cut that holds only while ``scan_en`` is high, and held
       ``scan_en`` by case analysis, so its tree was never signed off.
     - Fixed in the constraints and the layout. The test mode times shift
       and capture: ``scan_en`` is an input with 5 ns outside the block, both
       clocks are in phase, and the hold cut is gone. The layout delays the
       ``ring_clk`` tree to the ``clk`` tree's arrival with seven buffers at
       its root, and the ECO repairs hold in the test mode too (89 buffers).
       The specification, section Ring clock latency, gives the choice and
       its cost.
     - Sign-off of the test mode with no cut in release 1.2: hold +81.4 ps
       at SS and +15.0 ps at FF at the 243 receivers (scan timing report),
       ``scan_en`` met at all 7,289 ``SE`` pins, latest arrival 5,740.8 ps at
       SS. On the 1.1 layout the same report fails, with the receivers
       missing by 78 ps.
   * - R24
     - serious
     - The hand-off printed the sign-off's verdict whatever it was and wrote
       the shipped constraints and models from the working tree's
       constraints, so a failed sign-off or a port delay edited after it
       shipped views that were never signed off, and ``make handoff`` passed.
       A read-back difference over tolerance only added a line.
     - Fixed in the hand-off. It stops before any view unless the verdict is
       SIGNOFF PASS and each mode's constraints file has the hash that the
       run read, and it fails on a read-back difference over 0.5 ps unless
       ``flow/handoff_differences.tsv`` lists it by endpoint with its cause.
     - ``make handoff`` on the release build. Each stop was seen on a bad
       input: a run with the verdict FAIL, an edited port delay, the new test
       mode constraints against the 1.1 run, a run that names no hash of a
       mode, a difference left out of the list, and a listed row that matches
       nothing (release record, section Checks seen failing).
   * - R25
     - minor
     - The README gave +69.1 ps at the east outputs with no run behind it,
       and two hold figures for the scan inputs. The integration notes
       defined the earliest scan input arrival one way and listed figures
       made another, and the documents called the port budgets' reference the
       mean over the port registers, while the sign-off's procedure takes every
       register of the clock. The shipped test mode constraints were written
       with other register views than the functional ones.
     - Fixed in the documents and the hand-off. Each figure names its run,
       the scan inputs' hold comes from the read-back of the shipped views
       alone, the earliest arrival is the minimum input delay less the hold
       slack everywhere, the reference is described as the sign-off computes
       it, and both modes are written and read back with the kit's own views.
     - The release record and ``make handoff``.

Review of the 1.25 GHz grade
----------------------------

Reading the 1.25 GHz grade (release 1.3) against its targets, from its
configuration, its first layout and sign-off, the trial of the scan order and
the release runs of both grades, gave four cases. The RTL, the outline and the
pins are those of release 1.2 in both grades. Each row names the run that
covers it, the release runs of commit 0b2b69d
(``runs/2026-12-20-release-1.3.rst``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R26
     - serious
     - The testbench runs ``ring_clk`` at a fixed 4.000 ns and takes
       ``clk`` from the grade's design file. At 0.800 ns the ratio is exactly
       5, so every command of a run crosses at the same phase of ``clk``, and
       the testbench's check that commands cross in at least 6 of 8 phase bins
       fails (``test=commands``, seeds 1 and 2, with 0 data mismatches). The
       grade's crossings are then exercised at one phase only, and the grade
       cannot reach SIGNOFF PASS.
     - Not fixed, because the testbench is locked. The failed runs and the
       coverage and mutant runs behind them stand in ``tb/pending``. The
       grade's views ship marked as not signed off, and CI holds the grade's
       failed bench runs to those rows. The same RTL's crossings are judged at
       8 of 8 phases in the 1.125 GHz grade, where 4.000 ns is no whole
       multiple of 0.889 ns.
     - The grade's sign-off (SIGNOFF OPEN, only ``bench``, ``coverage``,
       ``mutants`` and ``gatesim`` open), its ``crossings`` check passed, and
       ``make ci`` (bench at K = 2, 3 and 4, 10 of 12 runs passed, 2 listed).
   * - R27
     - moderate
     - With the released flow the grade's utilization after routing was
       57.30%, over its 55 +- 2 points, though placement met it at 56.09%.
       The ECO's hold repair added 1,584 buffers, most on scan hops that were
       stitched before the clock tree existed and launch early into a late
       capture.
     - Fixed in the layout. The chains are ordered again after the clock
       tree by each hop's hold margin (the specification, section Clocking
       and scan), which took 1,034 hold buffers out of the grade and 1,073 out of
       the 1.125 GHz grade. Utilization is 56.96%, inside the target by only
       0.04 points, so any change that adds about 10 um2 of cells to this
       grade needs a new look at its area.
     - ``make reports`` (outline) in both grades' sign-offs, and the scan
       shift test on both final netlists, in phase and with ``clk`` 400 ps
       late.
   * - R28
     - moderate
     - The hand-off stopped at any verdict but SIGNOFF PASS, so a grade with
       listed open items could ship no views, while the requirements ask that
       the hand-off and the release go on from the best database with its
       open items stated.
     - Fixed in the hand-off. A grade that sets ``HANDOFF_ACCEPT_OPEN``
       ships from a SIGNOFF OPEN run when every check is passed, N/A or open
       and every failed item carries its pending reason. The views then come
       with ``ballarat_dpd_status.txt``, which says that they are not signed
       off and lists the open items, and the read-back summary says so too.
       The 1.125 GHz grade still needs SIGNOFF PASS.
     - ``make GRADE=1250 handoff``. Doctored reports stopped it: a verdict of
       PARTIAL, a check that failed with no pending row, a failed item without
       its pending reason, and the OPEN run without the grade's setting. The
       inputs are kept in ``tests/cases/handoff_gate`` and their stop lines
       in ``tests/handoff_gate`` (cases ``open``, ``partial`` and
       ``check_failed``, with ``passed`` as the matching input).
   * - R29
     - minor
     - The grade's worst hold slack is +11.2 ps at FF in the test mode, at a
       receiver of ring data (``u_update.coefficients[99]`` from
       ``u_ring.coefficients[99]``), under the ECO's 12 ps repair margin.
       The ECO's own report gave +14.2 ps as the worst hold of the test
       mode's register paths at FF on its extraction, so the sign-off's
       parasitics read this endpoint about 3 ps worse. A top's flat timing can
       read hold inside a block a few ps worse again.
     - No change. The slack is positive at every corner in both modes, and
       the functional mode's worst hold is +14.0 ps at FF.
     - The grade's sign-off (``slack``) and the scan timing report.

Review of release 1.3
---------------------

Reading releases 1.2 and 1.3 by their delta from 1.1, from the test-mode
constraints, the ring clock match, the hand-off's gate, the scan order, the
two grades' configurations and the records, gave four cases. The RTL, the
outline and the pins did not change. Each row names the run that covers it,
the runs of commit b1da30f (``runs/2026-12-20-release-1.4-runs.rst``) unless
it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R30
     - serious
     - The test mode timed ``clk`` and ``ring_clk`` as exactly in phase, and
       the integration notes gave no skew between the two pins, while the
       chip builds each copy's ``clk`` tree and the ``ring_clk`` tree apart.
       With ``ring_clk`` 14.8 ps ahead at FF (11.2 ps in the 1.25 GHz grade)
       the DSP-side receivers take the new ring value in capture, and with
       ``clk`` 18.5 ps ahead (27.1 ps) the ring-side receivers fail.
     - Fixed. The chip holds the two test clock pins of each copy within
       20 ps of each other, and the test mode is signed off with that budget
       added to the uncertainty between the clocks, both ways (setup 47 ps,
       hold 28 ps). The ECO matches the ring clock chain by the hold that the
       receivers lack at SS and FF and repairs the rest with its 12 ps margin
       on top, for 452 cells and 37.4 um2 (1.125 GHz) and 484 cells and
       41.3 um2 (1.25 GHz) in the trial on the release 1.3 flow. The
       receivers keep +10.2 ps (1.125 GHz) and +11.9 ps (1.25 GHz) at FF
       beyond the budget. The integration notes state the 20 ps as the
       chip's requirement.
     - Both grades' sign-off (``slack``, shift mode at SS, TT and FF) and
       the scan timing report's receiver table, which fails when a
       receiver's worst path takes no uncertainty between the clocks (bad
       input ``tests/cases/scan/shift_without_pin_budget.sdc``). Trial record
       Test clock budget between clk and ring_clk.
   * - R31
     - moderate
     - The 1.25 GHz grade's utilization was held to a target of its own, 55
       +- 2 points, derived from its netlist, while the specification's 54%
       sizes the one outline that both grades share.
     - Both grades are held to 54 +- 2 points. Hold repair no longer pads
       endpoints that meet its margin, the grade places at 70% density, and
       the layout bounds ``scan_en`` by half a shift period, which took the
       grade from 56.96% to 56.52% after routing (55.72% at placement). It
       is still over the band after these three attempts, because synthesis
       at 800 ps leaves the layout about 256 um2, and it stands in
       ``tb/pending`` with that figure.
     - ``make report_outline`` of both grades, held to the project row
       ``outline_ballarat_dpd_1250``, and ``make check_floorplan`` in CI.
       Run record Area of the 1.25 GHz grade against the one utilization
       target.
   * - R32
     - moderate
     - ``scripts/listed_misses.py`` and the hand-off's gate matched a failed
       run or item to its pending row by name alone, so a change that broke
       a coefficient's apply cycle in a listed ``test=commands`` run would
       have stood under the row and shipped.
     - Fixed. A pending row ends with the one failing line that it accepts
       (``accepts: "LINE"``). A listed bench run stands only when every
       mismatch of its log is that line and the bench finished, and any other
       failed item only when its text is that line. ``scripts/listed_checks.py``
       holds the sign-off's lock failure and the outline report to project
       rows in the same way.
     - Bad inputs under ``tests/cases/listed_misses``,
       ``tests/cases/handoff_gate`` and ``tests/cases/listed_checks``, each
       with its command and stop line in its suite's README, among
       them a listed run with an apply-cycle mismatch added.
   * - R33
     - minor
     - The documents gave figures that no committed record carried (lockup
       latch margins, receivers with the trees' mean arrivals, ``scan_en``
       arrivals, ring clock offsets per corner, the timing models' minimum
       periods), and the release 1.3 record called checks seen failing
       without their inputs or stop lines.
     - Fixed for the runs of commit b1da30f. ``scripts/record_lines.py``
       quotes the report lines behind each figure into a generated file
       beside the record, and fails when a report or line is missing. Each
       check said to be seen failing keeps its bad input under
       ``tests/cases/`` and its stop line in its test's README. The
       hand-off's figures (timing models, read-back) stay those of release
       1.3 until its release runs.
     - ``runs/2026-12-20-release-1.4-lines.txt`` and ``-lines-1250.txt``,
       and the bad inputs of ``tests/cases/record_lines``.

The testbench also ran ``ring_clk`` at exactly 4.000 ns, five periods of
800 ps, so it could not judge the 1.25 GHz grade's command crossings (R26).
It now draws a period asynchronous to ``clk`` per test and seed (the
specification, section Clocks, resets and sample numbering), both grades'
bench, gate-level, coverage and mutant runs pass, and the lock fails until it
holds the new testbench.

Review of release 1.4, first part
---------------------------------

Reading the work after release 1.3 up to commit 57c1dcd by its delta (the
testbench's ring clock, the test clock budget, the hold repair and
``scan_en`` bound of the layout, the scripts that hold listed misses and
checks, the records and the README) gave four cases. No flow was run for the
reading. Each row names the run that covers it, the release runs of commit
4f750c5 (``runs/2026-12-21-release-1.4.rst``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R34
     - serious
     - ``make signoff`` piped the sign-off into ``tee`` without its exit
       status and left the result to ``scripts/listed_checks.py``, which never
       read the verdict and counted a check as failed only at the status
       ``fail`` or ``error``. Both runs of commit b1da30f ended SIGNOFF FAIL
       and ``make signoff`` exited 0.
     - Fixed. ``make signoff`` and the bench and early steps of ``make ci``
       take the sign-off's own exit status, so FAIL and ERROR fail them. The
       lock rows and the report mode of ``scripts/listed_checks.py`` are
       gone, and the hand-off ships both grades only from SIGNOFF PASS.
     - Both grades' ``make signoff`` (``signoff: the sign-off exited with
       0``, SIGNOFF PASS), ``make ci`` of the release commit, and the
       hand-off gate's bad inputs in ``tests/cases/handoff_gate`` (OPEN, PARTIAL,
       a failed check).
   * - R35
     - moderate
     - The scan timing report checked only that the worst hold path between
       the clocks carried some inter-clock uncertainty. With the pin budget
       at 0 the paths kept 8 ps and the report passed, and setup was not
       read.
     - Fixed. In the test mode at SS, TT and FF, the report reads the
       uncertainty that the worst setup and hold path of each direction
       between ``clk`` and ``ring_clk`` takes, and fails unless it is the
       specification's 27 ps and 8 ps plus the 20 ps budget (47 and 28 ps).
     - The scan timing report of both grades (12 rows of 47.0 and 28.0 ps),
       and the bad input ``tests/cases/scan/shift_pin_budget_10.sdc``, which stops
       it with ``the setup uncertainty from clk to ring_clk is 37.0 ps, not
       the specification's 47 ps``.
   * - R36
     - moderate
     - The ECO repaired hold to its 12 ps margin on wires from the router's
       own extraction, which read the test mode's worst receiver 6 ps better
       than the sign-off's extraction (16.2 against 10.2 ps on the layout of
       commit b1da30f). Its margin was met in its own view only, the
       receivers ended at +10.2 and +11.9 ps at FF, and the area record said
       the margins were those of release 1.3.
     - Fixed at the cause. The ECO times wires that OpenROAD extracts from
       each stage's DEF with the platform's via resistance, which the
       technology LEF leaves at zero, and a second round repairs hold again
       where an endpoint is under the margin in either mode. The sign-off
       measured +12.7 ps at FF in both modes in both grades, for 75 and 94
       more hold buffers than the runs of commit b1da30f (5.7 and 8.4 um2).
       The area record now gives the sign-off's figures.
     - The ECO's lines in both lines files (section ECO hold margin in both
       modes) and the sign-off's ``slack``.
   * - R37
     - minor
     - The README's placed utilizations (54.62% and 55.72%) stood in no
       record or lines file, and the second came from an area trial whose
       build was replaced.
     - Fixed. ``make check_floorplan`` writes its report into the build,
       ``make signoff`` runs it, and ``scripts/record_lines.py`` quotes its
       utilization line. Both figures are now quoted from the release
       builds, where they are unchanged.
     - The section Floorplan check of both lines files, and the bad inputs
       in ``tests/cases/record_lines``.

Review of ECO 1
---------------

ECO 1 adds the saturation status to the released 1.125 GHz layout
(specification and interface, sections Saturation status). Its plan was read
before the patch was written, from the requirements, the plan and the
released specification, interface, RTL and configuration, by working cases
through it. The plan was fixed before the specification of ``ID`` version 2
was written. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A flag decoded from the clamped value is wrong: after a DSP reset the
       coefficients are zero, so an input of 0x8000_7FFF reaches ``y_out``
       unchanged with no clamp, and a loaded coefficient of 8191 with a
       rounded step of 0 stays 8191 with no clamp. The output's clamp
       decision lies ahead of the east output register, where no load was
       allowed.
     - Each flag comes from the clamp decision itself. The range test of the
       update's subtraction is registered beside the stepped coefficient,
       and the final addition's saturation selects and valid bit are each
       taken by one flip-flop beside the east output register. The
       specification fixes each event's counting edge.
     - The saturation test of the patched testbench (exact full-scale
       samples and coefficients with no flag, every clamp of each sign,
       clips of I and Q, an invalid sample that would clip), and the east
       outputs' slack in the ECO's sign-off.
   * - E2
     - serious
     - A second readback before firmware reads ``SATURATION`` overwrote the
       first one's flags with zero. A ring reset sampled two ring edges
       after the readback's command lets the DSP side copy and clear the
       flags and then drops the fill, so the event is lost in both domains.
     - Each fill is ORed into ``SATURATION``, which firmware clears by
       writing 1, and a fill wins over a clear in the same cycle. The DSP
       side sets the copy of its last readback back into the flags while it
       sees the ring in reset, so a ring reset can report an event again but
       never loses one. The store of row S1 has since replaced this
       set-back.
     - The saturation test: two readbacks before a read, a write of 1 one
       ring edge before, at and after the fill, ring resets sampled 1 to 4
       ring edges after the command, and a DSP reset before and after a
       readback.
   * - E3
     - moderate
     - Targets taken from synthesis alone cannot hold: the new flip-flops
       split scan nets and join the ``scan_en`` tree and clock leaves, and
       the router moves neighbouring wires, so nets rerouted exceed any
       count of synthesis. The new read path changes the cones of several
       ``ring_out_data`` bits, so copying them would replace read
       multiplexer cells that the placement keep must name.
     - The targets come from a recorded trial round on the start database,
       each with its basis, and are held in the signed-off run. The read
       multiplexer is patched by hand around its cells, so no start cell is
       replaced, removed, resized or moved.
     - The trial record ECO 1 trial round on the release 1.4 database, and
       the ECO's ``frozen`` and ``goals`` checks.
   * - E4
     - moderate
     - A holding flip-flop placed by the coefficient holding registers can
       land on the capture unit's gated leaf, so a readback never clocks it.
       Chain 0 alone holds the ``ring_clk`` cells, so the ring flip-flops
       would lengthen it past the others.
     - Each new flip-flop takes its clock from the nearest register on an
       ungated leaf of its own clock, which the patch checks. The ring
       flip-flops join chain 0's ring segment, and cells at the chain ends
       move until the lengths are within one register.
     - The scan shift test through every chain of the ECO layout, and the
       saturation test's readbacks with the capture and correlator clock
       gates shut.
   * - E5
     - minor
     - The coefficient holding register has no spare bit, so the flags'
       copy needs new holding and receiving flip-flops, which are crossing
       paths that the configuration does not name, and the test mode's
       ring-side receivers grow from 211 to 216.
     - The copy and ``SATURATION`` are named in the ECO's configuration
       under the readback's qualified scheme, and their test-mode hold is
       repaired like the other receivers'.
     - The ECO's ``crossings`` and ``exceptions`` checks and its scan timing
       report.

Review of releases 1.4 and 1.5
------------------------------

Release 1.4 (commit 4f750c5) and release 1.5, ECO 1, were read from commit
57c1dcd to da574af without running a flow. Each row names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F28
     - serious
     - Scripts of the released flow changed after release 1.4, and the ECO's
       ``[frozen] start`` is whatever ``make`` rebuilds, so a later edit of a
       shared script would change the start without any check failing.
     - ``flow/released_defs.tsv`` holds both grades' sha256 of release 1.4's
       final DEF with its run. ``make check_release_def`` stops on a
       difference, ``make signoff`` runs it on the grade's final DEF and
       ECO 1 runs it on its start before it starts. The specification
       (section Released databases) states the rule.
     - The bad inputs of ``tests/cases/release_def``, and the hash step's lines for
       both grades in the release runs of commit c47eacc (run record
       Release 1.6).
   * - F29
     - serious
     - No single run at one commit backs release 1.5: its sign-off ran at
       96aa3e5 and its scripts and hand-off at c5e91ce.
     - The next release runs ``make signoff`` and ``make GRADE=1250
       signoff`` from one clean checkout of its release commit, covering
       every level.
     - The release 1.6 runs of commit c47eacc: SIGNOFF PASS at every level
       with and without ``--release``, with every project script and
       hand-off, from one clean checkout (run record Release 1.6). The
       1.125 GHz grade, ECO 1 and the derivative are signed off there, and
       the 1.25 GHz grade passes the sign-off command with its utilization
       listed (F37).
   * - F30
     - moderate
     - The README and release notes called the 1.25 GHz grade signed off
       while its routed utilization is a listed miss.
     - They say that the grade passes the sign-off command but is not signed
       off at every target, with the utilization and its cause.
     - README and release notes 1.4.
   * - F31
     - moderate
     - The faulty copies that stopped the saturation test were made by hand
       and dropped, so a later weakening of the test would pass.
     - Seven ``[[fault]]`` entries (``tests/cases/faults``), each one added line of
       ``eco/saturation.patch`` changed and the patched copy rebuilt, in the
       configurations of ECO 1 and of the derivative. The saturation test
       now reads back a second time before the next update, because at K = 3
       the next clamp hid a clamp lost at a readback's own edge.
     - The ``faults`` check of both configurations, 7 of 7 (run records ECO 1
       faults and Saturation faults at K = 3).
   * - F32
     - moderate
     - The ECO placed each new cell at the mean of its neighbours, so two
       output samplers sat 11.4 and 20.0 um from their drivers and the
       coefficient range samplers up to 31.4 um.
     - A new register that samples start nets alone is placed at their
       drivers with the gates in front of it, and no new register joins a
       clock leaf of an output port register. The goals were renewed from
       the trial round (at most 135 cells added and 310 nets rerouted).
       Three samplers read their select through gates of the patch's
       synthesis, so three sampled nets gained a gate input rather than a
       flip-flop input, and the east outputs went from +80.8 to +80.3 ps.
       The patch stays, for the reason given under F39.
     - The trial record ECO 1 samplers at their drivers, ``make
       eco1_samplers``, and ECO 1's release run of commit c47eacc, whose
       layout is the trial's byte for byte (run record Release 1.6).
   * - F33
     - moderate
     - CI ran only the ECO's bench, so the patched RTL had no mutants,
       coverage, synthesis or equivalence there.
     - CI runs ECO 1's bench with coverage and mutants, its accumulator
       check, its synthesis and the equivalence of that netlist with the
       patched RTL, and the derivative's bench, mutants and flow through
       placement.
     - ``make ci``.
   * - F34
     - minor
     - Mutant 94 (an accumulator held out of the DSP reset) survived ECO 1's
       mutant run, and no test stated the accumulators' reset value.
     - The specification gives the reset value. ``make accumulator_reset``
       binds a check into every correlator that holds each accumulator at
       zero from a DSP reset to its first product, in every level's scripts
       and in CI. The sign-off's bench may not reach inside the design and
       its mutant runs simulate a flattened netlist, so the check cannot be
       part of the sign-off's bench, and the mutant stays a survivor there.
     - ``make accumulator_reset`` on every level, and its bad input with
       mutant 94's change (run record ECO 1 faults).
   * - F35
     - minor
     - Each level's configuration repeated the shared entries, so an edit
       in one file left the others stale.
     - ``signoff/ballarat_dpd_common.toml`` holds the entries that every
       level shares, and each configuration includes it beside its limits.
     - ``signoff validate`` of every configuration, and the sign-off runs of
       each level.

Design review of derivative K3
------------------------------

The plan's section on the derivative was read with the requirements, the
project's specification and its floorplan and scan scripts, before the
derivative's sources were made. Each row names the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - Spares placed before the stitch are ``SDFHx1`` cells that the stitch
       takes into the chains, or, if it skips them, the floorplan check
       counts about 6,230 scan cells against about 6,160 stitched.
     - Spares are inserted after the stitch (``flow/spare_cells.tcl`` from
       the step after global placement) with scan input and enable tied
       low, and the check counts them as a group of their own.
     - ``make check_floorplan`` of the derivative (``6164 of 6164 stitched,
       54 spare flip-flops apart``) and the bad input of ``tests/cases/spares`` that
       stitches a spare into chain 0; the derivative's release run of commit
       c47eacc (run record Release 1.6).
   * - D2
     - serious
     - A spare flip-flop kept from every stage cannot be reached by the
       clock tree builder, which stops.
     - Only spare gates and tie cells are kept from later stages. Spare
       flip-flops are fixed in place, and ``make check_spares`` after the
       clock tree, routing, the ECO stage and the final report holds each to
       its master, place and an ungated clock leaf.
     - The four ``check_spares`` stages of the derivative's release run of
       commit c47eacc (``54 spare flip-flops on 28 ungated leaf buffers of
       their own clocks``) and the bad inputs of ``tests/cases/spares``.
   * - D3
     - moderate
     - An entry naming ``spare_*`` in the sign-off matches no output port and
       fails the structure check, and cells that feed nothing make no
       compare point for equivalence.
     - The configuration lists nothing for the spares, and the project's
       own check accounts for them.
     - The derivative's release run of commit c47eacc: ``structure``,
       ``equiv``, ``lvs`` and ``drc`` passed with the spares in place, with
       and without ``--release``.
   * - D4
     - moderate
     - With spare flip-flops on ``clk`` leaves only, a ring-side fix like
       ECO 1's five ``ring_clk`` flip-flops and 21 gates needs new clock
       wiring on both trees.
     - A ring group in RVT at ``u_ring`` holds 6 flip-flops on ungated
       leaves of the ``ring_clk`` tree and 21 gates.
     - The spare check's count per domain in the derivative's release run
       of commit c47eacc (``ring_1 has 6 flip-flops and 21 gates, 0.1 um
       from the middle of u_ring``) and its bad input without the ring
       group.
   * - D5
     - minor
     - A chip with the block and the derivative would bind every instance to
       one LEF and one Liberty cell of the same name.
     - The derivative's top module and every view are named
       ``ballarat_dpd_k3`` in the patched copy and the hand-off.
     - The derivative's hand-off in the release run of commit c47eacc, with
       every view named ``ballarat_dpd_k3`` and read back.

Review of release 1.6
---------------------

Release 1.6 (commit c47eacc) and the derivative K3 were read from commit
da574af to 3cf038a without running a flow. Each row names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F36
     - serious
     - ``flow/released_defs.tsv`` pinned the two grades only, by grade, and
       ``make signoff`` checked only the block. A later edit of a shared
       script would move ECO 1's or the derivative's database, and a
       metal-only ECO started from the derivative would pass its frozen
       check against masks that were never released. The derivative builds
       at grade 1125, so a check by grade would compare it with the block.
     - The table keys the full sha256 of every released level's final DEF by
       level, with its run and a status (released, superseded, planned).
       ``make signoff`` checks every level that it builds, each ECO checks
       its start by level, and ``make handoff`` stops unless the shipped DEF
       is the released one (specification, section Released databases).
     - ``tests/release_def/run.sh``, a bad input for each level's key, a
       superseded row and broken tables (``RELEASE DEF TESTS PASS: 12
       cases``), and the check's hash line for each level in the next
       release run.
   * - F37
     - moderate
     - The README, a release record and the row of F29 said that release 1.6
       signed off every level, and every hand-off wrote "Signed off" whatever
       ``tb/pending`` listed, while the 1.25 GHz grade's routed utilization
       (56.56%) is a listed miss.
     - The documents say "passes the sign-off command" for a level with a
       listed row and "signed off" only where none is listed. The hand-off's
       status file (``flow/handoff_status.tcl``) names the level's rows and
       says that such a level is not signed off at every target. The release
       record stays as it was written.
     - ``flow/handoff_status.tcl`` and the status file of each level's
       hand-off in the next release run, and the README, release notes and
       integration notes.
   * - F38
     - serious
     - In every released layout the output register stands with the filter,
       over 120 um west of the ``y_out`` pins in the 1.125 GHz grade, and no
       script placed any port register. The east budget's 310 ps inside the
       block carried that wire (+80.8 ps left), while the documents
       described a short port path.
     - The block's released layouts keep the output register, because ECO 1
       and the chip build on them, and the specification and integration
       notes give its place and the east port path. The derivative's layout
       is renewed before ECO 2 with every port register fixed within 5.0 um
       of its own core edge before global placement (``flow/port_band.tcl``),
       and the floorplan check holds that band.
     - ``make check_floorplan`` of the derivative with its band (130 of 130
       port registers within 5.00 um), the band's bad input
       (``tests/cases/port_band``, one output register bit moved 20 um west, which
       stops the check at 129 of 130), and the renewed layout's run record
       against release 1.6 (``runs/2026-12-21-k3-port-band.rst``): east
       outputs +166.9 ps at SS over 0.7 um, every port register 0.00 to
       0.81 um from its own core edge.
   * - F39
     - moderate
     - F32 was closed while three of ECO 1's sampled nets gained a gate input
       (an AO21 and an inverter for ``clipped_below[0]``, an inverter each
       for ``clipped_below[1]`` and ``clipped_valid``), against the plan's
       one flip-flop input each. East slack moved from +80.8 to +80.3 ps.
     - The documents say what was built and what it cost. The patch stays:
       an inverter input (INVx1 ``A``, 0.599 fF at SS) loads a net about as
       a sampler's data pin does (SDFHx1 ``D``, 0.533 fF), so taking the
       complement net would save 0.066 fF on each of two nets,
       ``clipped_below[0]`` has no single start net or complement, and the
       0.5 ps moved with the mean clock arrival, not with the sampled nets'
       load.
     - The samplers' record (run record ECO 1 samplers at their drivers,
       section Before and after), and ECO 1's patch, stage and released DEF
       unchanged (``make check_release_def`` of ECO 1).
   * - F40
     - moderate
     - ``ci.mk`` ran no early sign-off of ECO 1, and the README's CI times
       and the last CI row of the run table had no record at a commit in
       the history.
     - CI runs ``--early`` on every level, ECO 1's on its patched
       synthesized netlist (step ``eco_early``), with one ``tb/pending`` row
       for the two ``scan_en`` to ``scan_out`` multicycles that have no path
       before the chains are stitched.
     - ``make ci``. The record of a two-lane ``make ci`` from a fresh clone,
       with its step times, is not yet written.
   * - F41
     - moderate
     - ``tests/spares`` had no bad input for spare connections after a stage,
       placed spare clocks, the blockage branch of spare placement or the Vt
       branch of spare count, and every case was cut from the block's trial.
     - Every case is cut from the derivative's DEFs, with a new case for
       each of the four branches and its stop line.
     - ``make test_spares`` with ``tests/cases/spares/cases.tsv``.

Also raised in this review, and fixed:

- The README gave the derivative's port skew as the latest less the earliest
  arrival (5.0 ps). It now gives the sign-off's figure from the mean arrival,
  as the README defines it, 3.6 ps in release 1.6.
- The derivative's outline figures came from a commit that is not in the
  history. The specification (section Outline of derivative K3) now names the
  release 1.6 run from a clean checkout of commit c47eacc and quotes the
  derived-core line that ``flow/core_size.tcl`` wrote there.
- The derivative's synthesis and layout read their period and port budgets
  from the block's configuration. They now read them from
  ``signoff/ballarat_dpd_k3.toml``, with the same values.
- The Makefile typed the derivative's spare count. ``scripts/spare_count.tcl``
  now counts the groups from the spare grid over the frozen core, and gives
  the same 24 ``clk`` groups, one ring group and 368 cells.
- The comment of ``flow/released_defs.tsv`` said that two runs rebuilt the
  1.25 GHz grade. It now names the runs that built or rebuilt each level.

Design review of ECO 2
----------------------

The plan's section on ECO 2 was read with the requirements, the interface
and specification, the derivative's spare cells and records, ECO 1's stage
and the sign-off's rules for frozen tables and crossings, before the patch
was written. Version 2 firmware on a version 3 build, writes while busy, a
commit or load inside the update pipeline's four cycles, a readback at a
window end and the crossing bound showed no fault. Each row names the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - A readback released the hold by clearing ECO 1's output flag. With
       one valid sample in about 1,000 clipping and N = 65,536, the flag is
       set again before nearly every window end, so firmware that reads back
       and then lowers the step by a commit stays held, since neither a
       commit nor a load clears the flag. With rare clips, a routine
       readback releases the hold before ``SATURATION`` is read, and the
       next window end updates with the old step.
     - A held state of its own, set by a clipped valid output sample while
       the active ``clip_hold`` is set, and cleared only by a commit, a
       coefficient load or a DSP reset. A readback leaves it
       (specification, section Clip hold).
     - The bench's clip hold test (runs ``test=lags`` and ``test=ring`` with
       ``+then=clip_hold``), with clipping that stops and clipping that goes
       on, and the faults ``readback_ends_hold``, ``commit_keeps_hold`` and
       ``load_keeps_hold``, each of which fails the run
       ``test=lags,then=clip_hold`` (run record Sources, bench, faults and
       netlist of ECO 2, 17 of 17 faults caught; stop lines in
       ``tests/faults/clip_hold/README.rst``).
   * - H2
     - serious
     - The hash table and its check knew the two grades only, so a shared
       script edited for ECO 2 could move the rebuilt derivative, and the
       frozen check would then compare the ECO with a start that was never
       released.
     - The start's full sha256 is pinned by level in
       ``flow/released_defs.tsv`` (the renewed derivative's released row,
       ``ee242284...``). ``make eco2`` runs ``make check_release_def`` by
       level on the start before the stage, and ``make signoff`` runs it on
       the derivative before its sign-off and ECO 2's.
     - The start check by level in ``make eco2`` of the sign-off run
       (``check_release_def: ... ballarat_dpd_k3.def has sha256
       ee24228420afa6a1..., equal to level ballarat_dpd_k3``; run record of
       ECO 2's sign-off) and ``tests/release_def`` (``RELEASE DEF TESTS PASS: 12 cases``), whose
       ``k3`` case stops on a DEF that differs from the released row and
       whose ``superseded`` case stops on release 1.6's row.
   * - H3
     - moderate
     - In the derivative chains 0 to 3 have 771 registers and chains 4 to 7
       have 770, and only chain 0 has a ``ring_clk`` segment. The ring-side
       flip-flop can only join chain 0, which would reach 772 while one of
       chains 4 to 7 stays at 770.
     - The DSP flip-flops go to the shortest chains, and end cells move by
       metal, as in ECO 1, until the lengths are within one register. The
       hops count in nets rerouted and in the test mode's hold.
     - The project's scan check (``make eco2_floorplan``) and the scan shift
       simulation through every chain, in phase and with ``clk`` 400 ps
       late (``make eco2_scan_shift``), in the trial round (chains 771 and
       770, ``scan shift: every run passed, clk lags 0 400 ps``; run record
       ECO 2 trial round in metal), and both again in ``make
       eco2_scripts`` of the sign-off run (run record of ECO 2's sign-off).
   * - H4
     - moderate
     - A DSP reset sets freeze, with freeze set no window ends, and only a
       commit ends freeze, loading the DSP-side copy at the same edge. A
       copy that kept its value through a DSP reset would change nothing at
       the ports, so a fault "a DSP reset leaves it set" would pass the
       bench and fail the ``faults`` check.
     - The specification states that freeze hides the reset values of the
       active ``clip_hold`` and the held state (section Clip hold, Resets).
       That fault is replaced by "a ring reset clears the DSP-side copy",
       which the ports show.
     - The specification's statement, and the fault
       ``ring_reset_clears_copy``, which fails the bench at a clip after a
       ring reset (run record Sources, bench, faults and netlist of ECO 2).
   * - H5
     - serious
     - The derivative marks every spare gate, tie cell and tie net
       dont-touch, and the layout tool refuses to connect or disconnect
       pins on such cells and nets, so the stage would stop at its first
       reconnection. The spare check then expected every tie input and
       every spare flip-flop to stay apart.
     - The stage clears the mark on exactly the cells and nets that it
       uses and writes their list
       (``eco2_used_spares.txt``), which the spare check takes.
     - The spare check with the used list (``make eco2_spares``: ``22
       listed as used``) and its bad input, a list without the last used
       spare (``make eco2_spares_unlisted``), which stops with ``spare_clk_9_9
       is not listed as used``, in the trial round (run record ECO 2 trial
       round in metal), and both again in ``make eco2_scripts`` of the
       sign-off run (run record of ECO 2's sign-off).
   * - H6
     - moderate
     - Before their buffer repair the derivative's ``ring_clk`` to ``clk``
       receivers lacked up to 21.4 ps of hold at FF in the test mode, and a
       metal-only ECO can add no buffer, so the new copy's capture path
       could miss hold with nothing to fix it.
     - Spare buffers near the copy are kept for its hold, and the trial
       round reports its hold in the test mode before the signed-off run.
     - The copy's test-mode hold in the trial record: -0.3 ps at FF with no
       buffer, +30.1 ps through two spare BUFx2, and the copy's scan hop
       +9.3 ps without and +30.4 ps with one, the whole layout +12.7 ps
       (run record ECO 2 trial round in metal, section Hold of the new
       receivers), and the sign-off's ``shift`` mode with the project's
       scan timing report in the sign-off run (run record of ECO 2's
       sign-off).

Also raised in this review, and fixed:

- The ring group has only two-input gates, AOI22 and OAI22, while ECO 1's
  read path used three- and four-input gates. The ring-side logic was
  counted in the group's own types on the renewed netlist before the stage
  relied on it, and those types build the whole ring side (run record ECO 2
  trial round in metal, section The change in spare cells).
- The specification gives the exact edges of the held state, a clip and a
  commit at the same edge among them (section Clip hold, Edges that meet).
- The clock-to-clock exceptions already cover the new crossing, so the
  shared constraints are not edited. The early run of ECO 2's synthesized
  netlist counted 806 excepted endpoints against the derivative's 804, one
  receiver more under each of the two exceptions from ``ring_clk`` to
  ``clk`` (run record Sources, bench, faults and netlist of ECO 2).

Review of the saturation status after ring resets
-------------------------------------------------

The saturation status of ECO 1, the derivative and ECO 2 was read against
the specification's promise that a ring reset never loses an event, with
sequences of readbacks, DSP resets and ring resets that the bench had not
run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Every flag set, two readbacks with ``SATURATION`` not read, then a
       ring reset: the first readback after it read 0x1000F at K = 4
       (0x10007 at K = 3, 0x10003 at K = 2), where the first readback's
       events were never seen. A readback, a DSP reset and then a ring
       reset lost them too. The set-back returned only the last copy to the
       flags, and nothing after a DSP reset, while the ring reset cleared
       every earlier fill. On ECO 2 the hold then went on with no sign.
     - The DSP domain keeps a store, the OR of every readback's copy, kept
       through a reset of either domain alone, and a mark set while it sees
       the ring in reset. The first readback after that adds the store to
       its copy. The set-back into the flags is gone, so nothing but a clip
       sets the held state (specification, section Saturation status,
       Resets).
     - ``+test=saturation_store`` at K = 2, 3 and 4 and the same cases in
       ``+test=saturation``, ``clip_hold_store`` in ``+test=clip_hold`` on
       ECO 2, and the faults ``store_not_reported`` and
       ``store_cleared_by_dsp_reset`` (run record Saturation status after
       ring resets).
