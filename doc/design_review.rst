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
     - ``+test=resets``: each reset alone for 12 ns in mid-traffic, ``dsp_reset`` set, and transfers and a ring header in the first cycle each domain accepts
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
