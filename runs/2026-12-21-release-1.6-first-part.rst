Release 1.6, first part
=======================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

These runs pin release 1.4's databases, move the configuration entries that
every level shares into one file, and sign ECO 1 off again after its stage
placed the samplers at their drivers. The faults, the accumulator reset
check and the samplers have records of their own (ECO 1 faults, Saturation
faults at K = 3, ECO 1 samplers at their drivers). Every run here was made in
a clean checkout with the locked files beside it, on a machine shared with
other runs.

Released databases
------------------

``flow/released_defs.tsv`` holds the sha256 of both grades' final DEFs of
release 1.4, from the release runs of commit 4f750c5. ``make
check_release_def`` compares a rebuilt final DEF with it. ``make final`` and
``make GRADE=1250 final`` in a clean checkout of commit 4e05b05, which holds
the level machinery of the derivative, took both grades from synthesis to
GDS, and the check printed:

.. code-block:: text

   check_release_def: build/flow/results/final/ballarat_dpd.def has sha256 07e5f0e94a2f24b9115291e7b40a6711c05a56a0da227f937d4a1b9d2e74a3e7, equal to release 1.4, make signoff at 4f750c5
   check_release_def: build/grade1250/flow/results/final/ballarat_dpd.def has sha256 679a3546594bebe2da3f53bea6db0bb4cd26b0fdffc29917325e6f335bade2e5, equal to release 1.4, make GRADE=1250 signoff at 4f750c5

The ECO 1 run below rebuilt the 1.125 GHz grade at commit 725db46 and ran
the check twice before its start, with the same line. A copy of the
1.125 GHz DEF with one character of its ``DESIGN`` line changed stops it
(``tests/release_def``):

.. code-block:: text

   check_release_def: /tmp/changed.def has sha256 808b813ead2e2f9cda98911c2a16afe516099762f1020aab092c8c287164c6fb, not 07e5f0e94a2f24b9115291e7b40a6711c05a56a0da227f937d4a1b9d2e74a3e7 of release 1.4, make signoff at 4f750c5: the grade's released database was not rebuilt byte for byte

Shared configuration entries
----------------------------

``signoff/ballarat_dpd_common.toml`` holds the scan input budget, the SRAM
model, the inserted scan, the crossings of the block, the coverage
exclusion and the lockup latch, and every level includes it beside its
limits. The scan input budget is now a share of the chain's clock period,
49.94%, the smaller of 444 of 889 ps and 400 of 800 ps as the constraints
halve the period in whole ps. ``signoff validate`` printed ``The keys,
types and limits are valid. No check was run.`` for each of
``signoff/ballarat_dpd.toml``, ``ballarat_dpd_1250.toml``,
``ballarat_dpd_eco1.toml`` and ``ballarat_dpd_k3.toml``. An early run of the
1.125 GHz grade on a placed DEF passed ``sdc`` (21 of 21) with the new
budget, and the ECO 1 run below passed ``sdc`` and ``constrained``.

ECO 1 signed off again
----------------------

``make eco1_signoff SIGNOFF_ARGS="--record -j 7"`` in a clean checkout of
commit 725db46 rebuilt the block, built ECO 1 on it with the samplers at
their drivers, and signed it off in 3,364 s. Its final DEF has sha256
9f08980bd7a533de, that of the trial round of the samplers record, whose
picture therefore shows this layout.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 170 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  bench        16 of 16 items passed, 574 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 140 s
   SIGNOFF PASS ballarat_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   eco1_signoff: the sign-off exited with 0
   eco1 scripts: every script passed

===============================  =====================  ======================
Figure                           Release 1.5            Commit 725db46
===============================  =====================  ======================
Cells added (goal)               127 (at most 140)      124 (at most 135)
Nets rerouted (goal)             275 (at most 300)      285 (at most 310)
Removed, resized, moved          0                      0
Setup, functional, SS            +26.9 ps               +26.9 ps
Hold, both modes, FF             +12.7 ps               +12.7 ps
East outputs, SS                 +80.4 ps               +80.3 ps
Utilization after routing        55.21%                 55.21%
Power                            73.80 mW               73.80 mW
Faults caught                    none listed            7 of 7
===============================  =====================  ======================

The slack items of the run:

.. code-block:: text

   setup/func/SS | 0.026942 ns (at least 0), u_cdc.lags[12]$_SDFFE_PP0P_/QN to u_basis.g_term[3].part_q[1][23]$_DFF_P_/D
   output_setup/func/SS | 0.080307 ns (at least 0), u_filter.y_out_data[9]$_SDFF_PP0_/QN to y_out_data[9]
   hold/func/FF | 0.012667 ns (at least 0), u_basis.sample_line[2][17]$_DFF_P_/QN to u_basis.sample_line[2][19]$_DFF_P_/SI
   setup/shift/SS | 4.0239 ns (at least 0), scan_en to u_align.sample_high[13]$_DFFE_PP_/SE

The sampler report of the run (``make eco1_samplers``) gives every output
sampler 0.3 to 2.2 um from its driver:

.. code-block:: text

   Sampler                                                      driver   output nets    gained      cone
   u_filter.clipped_above[0]$_DFF_P_                               1.3      2.1    1      -0.2       0.0
   u_filter.clipped_above[1]$_DFF_P_                               1.2      6.8    1      +0.7       0.0
   u_filter.clipped_below[0]$_DFF_P_                               2.2      3.1    3      +1.1       2.0
   u_filter.clipped_below[1]$_DFF_P_                               1.2      5.6    1      +0.4       1.2
   u_filter.clipped_valid$_DFF_P_                                  0.3      5.9    1      +1.6       0.7
   Wire gained by the sampled nets: +15.8 um, new nets of the cones: 14.9 um

``runs/signoff.csv`` holds the run's figures for ``ballarat_dpd_eco1``.

``make eco1_handoff`` on that run first stopped in the model read-back
(``Error: 171 build/eco1/handoff/work/top_SS.v line 19, syntax error``): the
hand-off scripts had taken the level's top name into a variable that the
read-back also used for its small top's file. Commit 66d47a5 names the file
apart, and the hand-off then passed in 169 s with the two listed read-back
differences of ECO 1 (2.4 ps at FF, within the 2.5 ps listed):

.. code-block:: text

   PASS: read-back summary against the sign-off
   Ballarat-DPD hand-off views from sign-off run build/eco1/signoff/full, verdict PASS

Failed or unchecked
-------------------

- ECO 1's ``--release`` run was not repeated on this layout.
- The sign-off's mutant run still lists mutant 94 as a survivor of ECO 1.
  The accumulator reset check that stops its change runs in the project's
  scripts and CI, because the sign-off's bench may not reach inside the
  design.
- Three output samplers read their select through an inverter or AO21 of
  the patch's synthesis, so their start nets gain a gate input rather than
  one flip-flop input.
