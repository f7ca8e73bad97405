The project's own checks, each seen to fail
===========================================

Every check that the project writes was run once on a deliberately bad input,
in a scratch copy in the build folder, and failed. The bad inputs were
deleted afterwards and none is committed. Each line gives the check, the bad
input and what it printed.

Floorplan and scan (``make check_floorplan``, in CI)
----------------------------------------------------

Both bad DEFs were made from the placement of the K = 3 trial, so they also
fail on its smaller core.

- A DEF with the x buffer mirrored (MY in place of R0): exit 1,
  ``FAIL: facing pairs, south row: u_align.u_xbuffer.u_ram is MY, not R0``.
- A DEF with the x buffer moved 19 um off the south edge: exit 1,
  ``FAIL: south row on the south edge: 1.080, 1.080, 1.080, 20.000``.

Flow stops (``make place``, in CI)
----------------------------------

- A constraint naming a port that does not exist: the flow stopped with its
  check of unmatched constraints.
- The ``y_out`` output delays removed: the flow stopped on 33 unconstrained
  endpoints.
- One SRAM placed over another: the flow stopped on the macro overlap.
- One cell's VDD pin disconnected: the flow stopped on the unconnected supply.

Equivalence (``make equivalence``, in CI)
-----------------------------------------

- The placed netlist with the OA21 gate that drives ``y_out_data[5]``'s
  register changed to AO21: ``Verdict: NOT-EQUIVALENT (exit 1)`` after 143 s,
  with the difference found at ``y_out_data[5]``.
- One XOR changed to XNOR in the alignment logic: ``INCONCLUSIVE (exit 2)``
  after 873 s, which the target counts as a failure.

Simulations (``make four_state`` and ``make scan_shift``, in CI)
----------------------------------------------------------------

- The RTL with the reset of ``y_out_valid`` removed:
  ``UNKNOWN at 2.667 ns: y_out_valid = 0000000X``, exit 1.
- A netlist with the scan inputs of one register in chain 1 and one in chain
  2 swapped: both chains failed, ``300 of 300 bits differ at length 911, and
  no other length fits``.
- A netlist with one scan input tied low: chain 3 failed, ``142 of 301 bits
  differ``.

The two-block ring test (``make ring_pair``, in CI and in ``make signoff``)
was first run on the RTL and the synthesized netlist of commit 7abf9d5, from
before the ring node finished a frame at a ring reset. Both failed with 30
failed checks, for example ``RING PAIR FAIL 7467.300 ns, position 18:
TAPS_LOW of node B is 00000000, expected a5123212 (whole frame) or 3c12e479
(none)``, and ended with exit 2. Seven more changes to a scratch copy of the
ring node and four to a scratch copy of the test each made it fail. A few
repeated branches of its monitors (an unknown word on the link between the
blocks, a header where a data word was due at node A, a frame that never
left node A, and node A's ``ID``) were not seen failing on their own.

Reports (``make reports``, in ``make signoff``)
-----------------------------------------------

- Vt share on a DEF with LVT logic swapped to SLVT:
  ``FAIL: SLVT share 81.32% is above 35%``.
- Port clocks on the placed DEF, before the clock tree: clk skew 7,192.7 ps,
  ring_clk skew 200.8 ps, both from the earliest to the latest port register,
  and every SRAM lead negative, 9 failures. On an early clock tree database:
  ``FAIL: u_capture.u_obsmem.u_ram is clocked 13.2 ps ahead``, under the
  specification's lead of 45 ps at FF (section SRAM clocks).
- Accumulator loops with a multicycle path put on one accumulator bit:
  ``FAIL: an exception may cover the loop of g_corr[1]``; with a 700 ps
  clock, setup of -72.7, -65.5, -62.1 and -65.9 ps.
- Bench figures from doctored logs: a missing log, an unreadable ``FIGURE``
  line, a latency of 11, latencies that differ between runs and a missing
  throughput figure each failed.
- Outline on a DEF with the top rows removed: utilization 67.28% and aspect
  1.953, both failed.

Hand-off views (``make handoff``)
---------------------------------

- A LEF with a pin missing, its VDD moved to M6 and the M3 obstruction
  removed; a timing model missing an arc; a SPEF missing a net; a netlist
  with a filler cell; an SDC naming a missing pin; an FF model written with
  both corners loaded: each failed its read-back check.

Testbench
---------

- Copies of the model with round half up in place of half to even failed 6 of
  31 arithmetic cases of its self-check. Of 19 copies of the model or bench
  with one plausible misreading each, the bench caught 16; the three it missed
  change only elements that the fill rule forces to zero.

Checks added for the release
----------------------------

Each bad input was made in a scratch copy in the build folder and deleted
afterwards.

- Correlator limits (``make correlator``): copies of ``dpd_correlator`` with
  the upper clamp removed, the lower clamp removed, either one removed in one
  part only, a wrong maximum, a clamp that never lets go and a clear ignored
  at the limit each failed, for example ``CORRELATOR FAIL 234835.573 ns:
  total I is 8000000000, expected 7fffffffff``. A copy of the test with the Q
  lower window deleted failed with ``Q lower limit never reached``.
- Bench at every K (``make bench_k_all``): a bench copy that printed a latency
  of 11 failed every run (``FAIL: run test=gaps: latency_cycles 11 is above
  10``), and a correlator that never clears failed 11 of 12 runs at K = 3.
  ``test=gaps`` alone did not catch that correlator.
- Port reset probe (``make port_reset``): the south valid register taking its
  first transfer one edge late (``first edge after a DSP reset: ... south
  valid 0, expected 1``) or one edge early (``the last DSP reset edge: ...
  south valid 1, expected 0``) failed it while the testbench passed. The same
  patches on the west register failed both.
- Command apply bound (testbench): RTL copies that apply every command one or
  three DSP cycles late, or one early with a one-flop request synchronizer,
  failed all 12 runs, for example ``command code 1 applied at DSP edge 248
  (RESULT_AT 216), 12.042 ns after the ring edge that took its COMMAND data
  word; the bound is more than 10.667 ns and at most 11.556 ns``. The
  testbench as it stood before passed both late copies.
- Cut capture (testbench): the model as it stood failed the new step of
  ``+test=resets`` in every seed (``CAPTURE_LOW of address 063: got
  00000000, expected 7ffffe47``).
- Accumulator loop report (``make report_accumulators`` and ``make
  handoff``): a false path through one loop (``319 of 320 accumulator data
  pins have a setup SS loop path``), a register renamed in the DEF and SPEF
  (``g_corr[3].u_correlator.accumulator_q[17] is missing from the layout``), a
  two-cycle multicycle path, a case value on the clear's buffer and a layout
  other than the signed-off one each failed. The case value passed at first,
  because a query of the logic constants cleared them; the query was removed
  and it then failed.
- Hand-off constraints: the repository's shift constraints read back as they
  stand (``sources a file``), a line with an absolute path and a line naming
  a missing port each failed. The shift read-back with the kit's register
  views as they stand found 736 unconstrained endpoints behind the clock
  gates, which led to the run-time copy described in the integration notes,
  section Views.
