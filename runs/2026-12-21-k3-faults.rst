Saturation faults at K = 3
==========================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

The derivative's sign-off lists the seven faults of ECO 1's saturation status,
each rebuilt into its own patched copy at K = 3 by ``make k3_source``. Its
faults check stopped six. The copy with ``coefficient_event_lost_at_readback``,
which clears a clamp that counts at a readback's own apply edge instead of
keeping it for the next readback, passed every bench run:

.. code-block:: text

   signoff run signoff/ballarat_dpd_k3.toml -j 6 --only faults
   FAIL  faults       6 of 7 items passed, 155 s
           fail coefficient_event_lost_at_readback: no item of bench went from pass to fail

ECO 1's configuration, at K = 4, stopped the same fault in its
``test=capture,then=saturation`` run only. Its ``test=gaps,then=saturation``
run passed (run record ECO 1 faults, accumulator reset check and CI, and that
run's logs).

Cause
-----

The test of a readback at an update's apply edge loads c_0 = 8191 and steers
every update up by 2, so every update clamps c_0. It aims readbacks at 3, 4
and 5 edges after a window end, one attempt per window, until each offset has
been hit. The readback at offset 4 applies at the update's apply edge, where
the faulty copy drops the clamp. The next readback applied one window later,
after the next update had clamped c_0 again, so its copy held c_0's flag as
the model's did, and the loss never reached ``SATURATION``.

The loss shows only when no update falls between the readback at offset 4
and the next readback. A scratch copy of the testbench that prints each
attempt, built with Verilator and the sign-off's bench options, gave the
order of the attempts on the unchanged patch with the fault:

.. code-block:: text

   K = 3, capture run
   try 0 aimed at 3: offset 3, apply edge 122163
   try 1 aimed at 4: offset 4, apply edge 122679
   try 2 aimed at 5: offset 5, apply edge 123195

   K = 4, capture run
   try 0 aimed at 3: offset 3, apply edge 125583
   try 1 aimed at 4: offset 5, apply edge 126099
   try 2 aimed at 5: offset 5, apply edge 126614
   try 3 aimed at 3: offset 3, apply edge 127125
   try 4 aimed at 4: offset 4, apply edge 127641

At K = 3, and in the gaps run at K = 4, the hit at offset 4 is followed by
the attempt at 5 in the next window. In the capture run at K = 4 the first
attempt aimed at 4 landed at 5, so the hit at 4 came last. The next readback
was the first of the two-readback test, after a commit and a load that
restart the window, with no update between, and its copy lacked the clamp:
``SATURATION read at ring edge 28332: got 00000, expected 00001``. The fault
was therefore caught at K = 4 by the order of the attempts, and not by a test
of the case.

Fix
---

Only the testbench hunk of ``eco/saturation.patch`` changed, renewed with
``make eco_edit`` and ``make eco_patch``. After each aimed readback, and the
read and clear of ``SATURATION`` that follow it, the test sends a second
readback at once and reads ``SATURATION``. It expects c_0's flag there when
the aimed readback applied at offset 4 or less, since the clamp then counts
at or after the first readback's edge, and no flag at offset 5. The test
fails when the second readback does not apply before the next update, so the
case can never again pass by a clamp that hides the loss. It prints the
least margin:

.. code-block:: text

   readback offsets from a window end hit: 3 1, 4 1, 5 1 after 3 tries
   second readbacks applied at least 362 edges before the next update

The least margin was 353 to 373 edges of the 512 between one update and the
next, at K = 2, 3 and 4. The new timing check was seen to fail once, on a
scratch copy that waits 450 cycles before the second readback: ``the second
readback after window end + 3 applied at edge 122756, not before the next
update``.

The RTL and model hunks are unchanged, and the testbench hunks follow every
RTL hunk in the patch, so each ``tests/faults`` patch still applies at its own
line numbers. Each was applied to the renewed patch with ``patch --fuzz=0``,
with no offset.

Results
-------

The sign-off runs used ``-j 4``, on a machine shared with other work, with
the renewed ``eco/saturation.patch`` (sha256 4d2620f2d536ea7f) on top of the
commits on ECO 1's samplers and the spare cells. The same runs on commit
f9090c5 with the renewed patch gave the same verdicts, first mismatches,
coverage and mutants, since those commits touch none of the bench's or the
faults' inputs. The runs before the change are the ones quoted above.

=======================================================  ========================  ========================
Run                                                      Before                    After
=======================================================  ========================  ========================
faults, ``ballarat_dpd_k3``                              6 of 7, 155 s (``-j 6``)  7 of 7, 180 s
faults, ``ballarat_dpd_eco1``                            7 of 7, 106 s (``-j 7``)  7 of 7, 165 s
the fault at K = 3, capture and gaps runs                both passed               both failed
the fault at K = 4, capture and gaps runs                failed, passed            both failed
the fault at K = 2, capture and gaps runs (Verilator)    both passed               both failed
bench simulation time of the 12 runs, K = 3 and K = 4    2.71 s and 2.52 s         2.56 s and 2.39 s
edges of the capture run, K = 3 and K = 4                142,003 and 147,028       142,130 and 147,141
=======================================================  ========================  ========================

The fault now stops both saturation runs in both configurations, with
``SATURATION from a second readback before the next update, the first at
window end + 4: got 00000, expected 00001``. The other six faults stopped
both saturation runs at K = 3 and 4 with the first mismatch of the ECO 1
faults record, the read of ``clear_beats_fill`` falling at another ring edge.
The second readbacks fall in time that the next aimed readback spends
waiting for its window anyway, so the runs grew by about 120 edges. The
simulation time is the sign-off's ``rtl_simulation_s``, far inside the
40 s that the sign-off allows all runs together.

.. code-block:: text

   signoff run signoff/ballarat_dpd_k3.toml -j 4 --only faults                    181 s
   PASS  faults       7 of 7 items passed, 180 s
   signoff run signoff/ballarat_dpd_eco1.toml -j 4 --only faults                  165 s
   PASS  faults       7 of 7 items passed, 165 s
   signoff run signoff/ballarat_dpd_k3.toml -j 4 --only lock,design,bench,coverage   35 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     5 of 5 items passed, 33 s
   signoff run signoff/ballarat_dpd_eco1.toml -j 4 --only lock,design,bench,coverage 34 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     5 of 5 items passed, 33 s
   signoff run signoff/ballarat_dpd_k3.toml -j 4 --only mutants                   142 s
   PASS  mutants      2 of 2 items passed, 140 s
   signoff run signoff/ballarat_dpd_eco1.toml -j 4 --only mutants                 192 s
   PASS  mutants      2 of 2 items passed, 190 s

Lock and design passed in both configurations. Coverage, mutants and their
survivors are those of the run records Bench, coverage and mutants of
derivative K3 and ECO 1 faults, accumulator reset check and CI:

==========================  ====================  ====================  =====================  ===================
Configuration               Lines                 Branches              Mutants, all/control   Survivors
==========================  ====================  ====================  =====================  ===================
``ballarat_dpd_k3``         642 of 642            219 of 219            29 of 30, 18 of 20     24, 93, 103
``ballarat_dpd_eco1``       642 of 642            219 of 219            29 of 30, 17 of 20     5, 94, 95, 105
==========================  ====================  ====================  =====================  ===================

The bench at every K in the simulator passed, ``make bench_k_all`` with
ECO 1's design description (34 s) and with the derivative's at K = 3 (15 s),
in the settings of ``eco1_scripts`` and ``k3_scripts_rtl``:

.. code-block:: text

   K   runs_passed   latency_cycles   samples_per_cycle
   2   12/12         8                1.0000
   3   12/12         8                1.0000
   4   12/12         8                1.0000
   BENCH AT EVERY K PASS: 2 3 4
   BENCH AT EVERY K PASS: 3

Not run or not checked
----------------------

- No configuration runs the faults at K = 2. The figures at K = 2 come from
  Verilator builds of the patched copy with K set to 2, outside the sign-off.
- The order of the attempts before the change comes from a scratch copy of
  the testbench, which is not kept.
- Only the bench runs of ``make eco1_scripts`` and ``make k3_scripts_rtl``
  ran, not the other scripts of either rule, and CI did not run.
- Before the change the derivative's faults ran with ``-j 6`` and ECO 1's
  with ``-j 7``, so the wall times of the faults check compare only roughly.
