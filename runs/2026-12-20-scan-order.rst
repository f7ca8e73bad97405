Scan chain order against the built clock tree (trial)
=====================================================

Most hold buffers of both grades sit on scan hops (QN to SI). The chains are
stitched by location after the first global placement, before any clock
arrival is known, so many hops launch from a register that the tree reaches
early and capture at one that it reaches late. The ECO repaired them with
249, 1,140 and 89 buffers in the 1.125 GHz grade and 199, 1,316 and 69 in the
1.25 GHz grade, whose utilization after routing, 57.30%, misses its
55 +- 2 points.

This trial re-ordered each chain after the clock tree and measured the result
through the ECO on both grades. It is not part of the flow: no commit holds it,
and neither grade was signed off with it.

Scheme
------

At FF the mean arrivals at the registers span only about 12 ps, so sorting by
arrival alone gains little. What decides a hop's hold is how much of the tree
the two registers share: with the 5% derates, two registers on one leaf buffer
cost about -0.2 ps, and two on different branches lose up to about 17 ps of
reconvergence credit. The trial therefore took a hop's margin as the early
arrival at the launching register less the late arrival at the capturing
register, plus the credit (late less early arrival) at the last clock pin that
they share, all at FF. Over 300 hops of chain 1 this tracked the timer's test
mode hold slack at about 16 ps above the margin, so a margin of -2 ps or more
needs no buffer at the 12 ps repair margin.

Walking each chain's placed order, the trial took the first register among the
next 24 whose hop margin was -2 ps or more, or else the best of them, and took
a register that had been passed over 24 times next. The first and last
register of each chain segment stayed in place, so the scan ports, the lockup
latch and chain 0's order of clock domains were kept, each synchronizer's two
stages moved as a pair, and every chain kept its length. The step ran after
the tree was built and before its timing repair, and reconnected each SI pin.

Results
-------

Same synthesized netlists and placement for both columns of each grade (commit
8bc6c5b's flow), from the flow's own reports and the final DEF:

=====================================  ================  ================  ================  ================
Figure                                 1.25 GHz before   1.25 GHz after    1.125 GHz before  1.125 GHz after
=====================================  ================  ================  ================  ================
Hold buffers at the clock tree         666               421               573               359
Hold buffers at global route           581               317               610               303
Hold buffers of the ECO                199, 1,316, 69    30, 965, 64       249, 1,140, 89    44, 783, 99
Hold buffers in all                    2,909             1,875             2,765             1,692
Standard cells                         59,030            57,822            55,377            54,307
Cell area                              8,451.0 um2       8,371.8 um2       8,047.1 um2       7,990.9 um2
Utilization after routing              57.30%            56.96%            55.58%            55.34%
Setup at SS, register to register      +12.8 ps          +18.3 ps          +15.1 ps          +29.3 ps
Hold at FF, both modes                 +13.6 ps          +14.2 ps          +13.6 ps          +14.2 ps
Hops with a margin under -2 ps         1,806             631               2,053             703
Chain length, register to register     16.7 mm           23.6 mm           16.6 mm           24.0 mm
Routed wire                            320,009 um        326,532 um        309,393 um        316,805 um
=====================================  ================  ================  ================  ================

The trial removed about 1,000 hold buffers from each grade and brought the
1.25 GHz grade's utilization within its target, by 0.04 points. Setup
improved at SS in both grades, since fewer buffers crowd the placement. The
chains grew by about 7 mm and the routed wire by about 2%. The scan shift test
passed on both final netlists at both clock lags, and a repeated run of the
1.25 GHz grade gave the same order and counts. Windows of 8 and 16 registers
and margins of 0 and -3 ps gave 57.00% to 57.17% on the 1.25 GHz grade, so
the margin to its target is thin.

The step stopped on a real case in its first run on the 1.125 GHz grade: the
repair had put an inverter pair on one hop, which its check of the stitched
order refused. It now passes buffers and even numbers of inverters. A
truncated chain file and two swapped registers in a copy were refused too.

Not run
-------

No sign-off, equivalence check, CI or hand-off ran on these layouts. Both
grades' figures in ``runs/signoff.csv`` would move by more than 2%, so taking
the step into the flow needs a run with ``--record`` and then the judged runs
of both grades. The margin model leaves out clock to output and wire delay,
and it rests on the tree's estimated wires before routing.
