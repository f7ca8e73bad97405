Area of the 1.25 GHz grade against the one utilization target
==============================================================

The specification's utilization, 54%, sizes the one outline that both grades
share, so both are now held to 54 +- 2 points. Release 1.3 held the
1.25 GHz grade to a target of its own, 55 +- 2 points, and routed it at
56.96%. These runs look for area that the grade's reports show to be free,
one idea a run, each fix carried into the next run. The testbench, the RTL,
the pins and the SRAM positions are those of release 1.3.

Where the area goes
-------------------

Synthesis at 800 ps gives 7,254.8 um2 of logic against 6,957.3 um2 at
889 ps, with 19.7% SLVT against 13.3%, so the grade's scan-swapped netlist
fills 54.91% of the core before layout adds anything. That leaves 256 um2 of
the band for clock trees, setup repair and hold buffers. The layout of
release 1.3 added about 455 um2. Three causes were read in its reports:

- Hold repair padded endpoints that already met its margin. Whenever the
  repair runs at a margin of 0 or more, it also pads endpoints that meet it
  narrowly, up to a share of the area at each call. The release ECO's 12 ps
  pass put 965 buffers on the grade for 184 endpoints that missed.
- Placement spread the logic to 60% of the free area. Global routes used 19%
  of the tracks with no overflow, and the timed placement then buffered the
  long wires.
- The layout's constraints gave ``scan_en`` a ``ring_clk`` input delay, so
  the bound of one DSP period between the clocks applied to its 7,300-pin
  tree. Once the clock tree was built, about 355 ps remained for the tree, and
  the clock tree stage's setup repair began at -165 to -222 ps on the
  ``SE`` pins and resized over 17,000 cells. The sign-off holds ``scan_en``
  at 0 in the functional mode and times it at the 10 ns shift period in the
  test mode, so this bound cost only area.

Runs
----

Utilization at placement is ``make check_floorplan``, and after routing
``make report_outline``. Setup and hold are the flow's own reports after the
ECO unless the row says sign-off (``signoff run ... --only timing``).

=======================  ===========  ===========  ===========  ===========  ===========
Figure                   1.3          Run 1        Run 2        Run 3        Run 4
=======================  ===========  ===========  ===========  ===========  ===========
Utilization, placement   56.09%       56.01%       56.09%       55.94%       55.72%
Utilization, routed      56.96%       56.73%       56.66%       56.44%       56.36%
Cell area (um2)          8,371.8      8,317.2      8,301.0      8,249.5      not kept
Cells                    57,822       57,548       56,928       56,557       not kept
SLVT share               17.85%       19.38%       18.13%       16.83%       not kept
Hold buffers             1,797        903          903          789          not kept
Setup SS (ps)            +18.3        +10.2        +17.1        +21.5 s/o    +17.5
Hold FF (ps)             +14.2        +12.8        +12.7        +12.3 s/o    +12.7
=======================  ===========  ===========  ===========  ===========  ===========

Run 1 repaired hold without padding and kept none of the timed placement's
buffering. The second part gained nothing: the repair after placement met 628
endpoints and put the area back, and setup after the clock tree fell to
-2.6 ps, so it was dropped. Run 2 kept the hold change alone. Every hold
repair now runs at a margin just under 0, with the clock tree stage's 5 ps
and the ECO's 12 ps put into the clocks' hold uncertainty instead. The final
layout held 903 hold buffers rather than 1,797, on the same placement and
tree. The margins were not those of release 1.3: in the runs of commit
b1da30f the sign-off measured +12.2 ps at FF in the functional mode and
+11.9 ps in the test mode, under the ECO's 12 ps, whose own extraction read
them better (run record Release 1.4, section Hold margin of the ECO).

Run 3 added a placement density of 70%. Global routes were 5% shorter, the
tightest area of the global route reached 104% of the detailed router's
capacity on 0.1% of the die, and the router ended with 0 violations. Run 4
added the ``scan_en`` bound of the layout: half a shift period from the port,
in place of the crossing bound. The clock tree stage's repair then met 17
setup endpoints rather than 1,122, and its area grew by 124 um2 rather than
166 um2. Run 4's build was replaced by the next run before its cell counts
were taken, so only its flow reports and outline figures are given.

Fixes and what limits the grade
-------------------------------

All four fixes but run 1's second part are in the flow: hold repair without
padding in both grades, a placement density of 70% in the 1.25 GHz grade
(the 1.125 GHz grade keeps 60%, where its sign-off setup margin was 11 ps
larger in run 3's companion run), and the ``scan_en`` bound in both grades.
The grade is still over the band, at 56.36% before the test clock budget of
``runs/2026-12-20-test-clock-budget.rst`` added its receivers' hold buffers.
It stands in ``tb/pending`` with the figure of the release 1.4 runs. What
limits it is synthesis at 800 ps, which leaves the layout 256 um2, while
clock trees (about 45 um2), the ``scan_en`` tree and the setup repair of
the logic paths need more. About 280 of run 3's 789 hold buffers sit in
chains of three to five on the west and south inputs, which the input
budgets' minimum of 0 at the clock's mean arrival and the 5% derate on the
clock tree make necessary.

Tried by probe only: power recovery after global route changed no cell, and a
swap of SLVT for LVT frees no area in ASAP7, where both flavours of a cell
have the same footprint. The 1.125 GHz grade with runs 2 and 4's changes at
60% routed at 54.92%, with setup +20.7 ps and hold +12.8 ps in the flow.
