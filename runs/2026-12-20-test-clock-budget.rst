Test clock budget between clk and ring_clk (trial on the release 1.3 flow)
===========================================================================

In the test mode the tester drives both clock pins from one test clock, and
the chip holds the ``clk`` and ``ring_clk`` pins of each copy within 20 ps of
each other. Release 1.3 timed the two clocks as exactly in phase, so its
receivers between the clocks had no margin for that budget. These runs add the
budget and judge the fix on both grades before the flow's other changes of
release 1.4. The layouts are those of the release 1.3 flow up to the ECO.

Cause and fix
-------------

``constraints/shift.sdc`` now adds 20 ps to the uncertainty between the two
clocks, both ways, for setup (47 ps) and hold (28 ps). The sign-off honours
it: the worst test-mode hold path of the 1.125 GHz grade in the sign-off's
``timing/shift/FF/hold.rpt`` carries ``0.0280 inter-clock uncertainty``.
Timed that way, the release 1.3 layouts miss hold at FF:

==========================  ============  ============  ============  ============
Receivers, worst hold (ps)  1.125 GHz SS  1.125 GHz FF  1.25 GHz SS   1.25 GHz FF
==========================  ============  ============  ============  ============
243 DSP-side, no budget     81.2          14.8          69.0          11.2
243 DSP-side, budget        61.2          -5.2 (13)     49.0          -8.8 (76)
211 ring-side, no budget    27.5          18.5          36.1          27.1
211 ring-side, budget       7.5           -1.5 (2)      16.1          7.1
==========================  ============  ============  ============  ============

The figure in parentheses is the number of receivers under 0 ps. The first
rows are the release 1.3 scan timing reports, and the others the same layouts
and parasitics read with the new constraints.

The ring clock chain was matched at the trees' mean arrivals. The receivers
cannot be met by the match alone, because the ``ring_clk`` tree's delay grows
about 1.75 times from FF to SS and the ``clk`` tree's about 1.58 times, and
with the budget the two groups' worst FF slacks add up to about -18 to -23 ps
for every chain length. The ECO therefore scores the chain by the hold that
all receivers lack against its 12 ps margin at SS and FF, both ways, and tries
taking out a buffer at the root, adding a BUFx4, BUFx3 or BUFx2, or swapping
one size for another, until no change helps. It then repairs the remaining
receivers in the test-mode pass with the 12 ps margin added to the 28 ps. One
more buffer at the root adds, on the routed 1.125 GHz layout:

=============  ==========  ==========
Buffer         SS (ps)     FF (ps)
=============  ==========  ==========
BUFx4          +24.2       +14.1
BUFx3          +16.3       +9.3
BUFx2          +17.5       +9.8
=============  ==========  ==========

None has a ratio that removes the corner mismatch, and on both layouts no
smaller size lowered the score, so the chains stayed all BUFx4: six in the
1.125 GHz grade (release: seven) and seven in the 1.25 GHz grade.

Results
-------

``signoff run ... --only timing`` on the new layouts passed every group it ran
in both grades (``corners``, ``parasitics``, ``slack``, ``clocks``,
``electrical``, ``sdc``, ``constrained``, ``exceptions``), and
``make report_scan_timing`` passed.

============================================  ==================  ==================
Figure                                        1.125 GHz           1.25 GHz
============================================  ==================  ==================
243 DSP-side receivers, worst hold SS / FF    93.3 / 11.6         85.3 / 9.6
211 ring-side receivers, worst hold SS / FF   42.9 / 18.0         39.1 / 18.9
Test mode worst hold at FF (release 1.3)      +11.6 (+13.9)       +9.6 (+11.2)
Functional setup SS / hold FF                 +34.0 / +13.9       +24.3 / +14.0
Cells (hand-off count)                        54,766 (+452)       58,313 (+484)
Cell area                                     +37.4 um2           +41.3 um2
Utilization after routing                     55.50%              57.14%
============================================  ==================  ==================

The functional mode is unchanged, since the layout is the same up to the ECO
and the ECO's functional passes did not change. Most of the cost is the
12 ps margin on top of the 28 ps: a scratch run of the 1.25 GHz grade that
repaired the receivers to 28 ps only added 9.3 um2 rather than 41.3 um2, with
the flow's test-mode hold at +3.6 ps. The margin was kept, since its reason
(a top's flat timing reads hold inside a block a few ps worse) holds for these
paths as for any other.

Not run: the full sign-off, the testbench, equivalence and the hand-off on
these trial layouts. A skew inside the ring tree (the ring launchers clocked
later than the ring receivers) was not tried. The release 1.4 runs
(``runs/2026-12-20-release-1.4-runs.rst``) carry the fix together with the
area changes of the 1.25 GHz grade.
