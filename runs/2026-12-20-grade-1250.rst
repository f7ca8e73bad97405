First layout and sign-off of the 1.25 GHz grade
===============================================

The 1.25 GHz grade is the same block, function, outline, pins and SRAMs with
``clk`` at 800 ps. Its locked limits keep each port's share of the period
(west 360 ps, south 400 ps, east 520 ps), the ring clock, the ring budgets and
the test mode, and give 4.5 mW to each SRAM. The grade has its own sign-off
configuration (``signoff/ballarat_dpd_1250.toml``), design file
(``design_1250.json``) and build folder (``build/grade1250``), and
``make GRADE=1250`` selects them. Both grades read one pair of constraint
files, whose period and port budgets come from each configuration's mode
vars.

These runs took the released RTL, unchanged, through the flow of the 1.125 GHz
grade. The grade closes timing at 800 ps with no RTL change, and its first
full sign-off failed only on the testbench's phase check, which it cannot
pass by construction, below.

.. image:: 2026-12-20-grade-1250.png

Placement at 800 ps
-------------------

Synthesis at 800 ps built a faster netlist than at 889 ps (53,281 cells and
19.7% SLVT, against 50,232 and 13.3%). The flow then met setup at SS at every
stage on its estimated wires, +16.7 ps after the clock tree and +11.3 ps after
global route, with no failing endpoint. Release 1.1's minimum period of
863.4 ps therefore measured that release's sizing at 889 ps, where repair
stops once each path meets its margin, and not the RTL.

Path classes on the clock tree stage's layout (``4_cts.def``, estimated
wires), setup at SS, launch late and capture early with the 5% derates, data
from the launch clock pin, stages counting the launching register, and the Vt
mix of the worst path:

=================================  ========  ========  =======  =======  ======  ===============  ============
Class                              Setup     Launch    Capture  Data     Stages  SLVT / LVT       After global
                                   (ps)      (ps)      (ps)     (ps)                              route (ps)
=================================  ========  ========  =======  =======  ======  ===============  ============
Basis products behind the lags     +16.7     413.4     358.5    721.1    23      17 / 6           +11.3
Correlator partial products        +18.7     415.2     356.8    700.1    19      6 / 13           +18.7
Accumulator loops                  +107.5    410.7     358.9    637.0    20      11 / 9           +107.5
Filtered error to the correlators  +356.1    417.7     360.4    352.9    4       0 / 4            +356.1
SRAM reads                         +478.9    309.1     360.7    349.9    3       0 / 2            +417.0
Into the SRAMs                     +313.6    412.6     208.7    210.8    2       0 / 2            +313.6
East outputs (``y_out_*``)         +61.6     411.9     412.8    192.3    3       1 / 2            +61.6
West inputs (``x_in_*``)           +220.0    port      362.1    130.1    6       0 / 6            +201.0
South inputs (``obs_in_*``)        +172.7    port      364.6    139.9    6       0 / 6            +123.3
=================================  ========  ========  =======  =======  ======  ===============  ============

Every class met its target, so no class needed a change. The worst basis
path spends about 113 ps of its 721 ps in the lag decode and four-way select
ahead of the products, which a later margin could take out of the product
cycle by registering the selected sample. The correlator's partial products
and the correction filter's products have no such spare select and would be
cut into smaller slices. Neither was needed.

Layout to GDS and full sign-off
-------------------------------

``make GRADE=1250 final`` took the grade to GDS in 4 minutes 36 seconds on
six threads. The ring clock took seven buffers at its root, +3.2 ps at SS and
-12.5 ps at FF against ``clk``. The ECO inserted 199, 1,316 and, in the test
mode, 69 hold buffers. Then ``signoff run signoff/ballarat_dpd_1250.toml
--record`` ran on that layout, in the tree of commit 30cc094, and wrote the
grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 68 s
   ERROR coverage     1 of 2 items passed, 68 s
   ERROR mutants      0 of 1 items passed, 79 s
   PASS  crossings    10 of 10 items passed, 134 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  routing      6 of 6 items passed, 378 s
   FAIL  gatesim      20 of 24 items passed, 556 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  power        4 of 4 items passed, 630 s
   PASS  exceptions   3 of 3 items passed, 674 s
   PASS  clocks       16 of 16 items passed, 674 s
   PASS  ir           2 of 2 items passed, 725 s
   figures: ... cell_area_um2=8451 power_mw=84.446 period_ns=0.8 setup_slack_ns=0.018156 hold_slack_ns=0.011956 ...
   SIGNOFF FAIL ballarat_dpd_1250 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failing bench runs are ``test=commands`` with seeds 1 and 2, on the
RTL and on both netlists:

.. code-block:: text

   test commands seed 1 clk 0.800 ns ring_clk 4.000 ns offset 2.874 ns
   MISMATCH at 8019000 ps: commands crossed at only 1 of 8 phases of the clk period
   apply edges of 33 commands within the bound, 10.725 to 10.725 ns after their COMMAND data word
   1 mismatches
   BENCH FAIL

The testbench runs ``ring_clk`` at a fixed 4.000 ns and takes ``clk``'s period
from the design file. At 800 ps the ring period is exactly five ``clk``
periods, so every command crosses at the same phase of ``clk``, and the
bench's check that commands cross at six or more of eight phases cannot pass.
At 889 ps the ratio is 4.4994, and the phases spread. No output or readback
mismatched. The testbench is locked, so these items stand in ``tb/pending``
with that reason, and the coverage and mutant runs, which need a passing
bench, stand there too.

The grade's figures beside those of the 1.125 GHz grade's release sign-off
(commit 9ddc2f8):

=====================================  ==============================  ==============================
Figure                                 1.125 GHz, commit 9ddc2f8       1.25 GHz, this run
=====================================  ==============================  ==============================
Setup, functional mode                 +24.0 ps SS, +168.9 FF          +18.2 ps SS, +161.8 FF
Hold, functional mode                  +13.4 ps FF, +30.4 SS           +13.1 ps FF, +31.4 SS
Setup, test mode at SS                 +4.38 ns                        +4.42 ns
Hold, test mode                        +13.4 ps FF, +23.5 SS           +12.0 ps FF, +31.4 SS
East outputs at SS                     +66.3 ps                        +79.7 ps
Cells at synthesis, placed             50,225, 55,377                  53,274, 59,030
Cell area                              8,047 um\ :sup:`2`              8,451 um\ :sup:`2`
Utilization after routing              55.58%                          57.30%
SLVT share                             10.77%                          17.50%
Hold buffers of the ECO                249, 1,140 and 89               199, 1,316 and 69
Power on test=workload at TT           73.92 mW                        84.45 mW
Static drop                            0.52% VDD, 0.50% VSS            0.58% VDD, 0.56% VSS
Accumulator loops, SS / FF             +125.4 / +41.5 ps               +104.9 / +47.7 ps (timing run)
Exceptions                             11, over 934 endpoints          11, over 934 endpoints
=====================================  ==============================  ==============================

The accumulator loop report ran on the parasitics of the grade's timing-only
run of the same layout, 320 of 320 endpoints with no exception. The port
clock report gives 6.8 ps of spread at the ``clk`` port registers at SS.

The project's outline report fails on the grade's utilization, 57.30% after
routing against 55 +- 2 points. The grade's target of 55% is derived from the
planned netlist, 1.26 points above the 1.125 GHz grade's 54%. Placement met
it at 56.09%, and repair after placement added the rest. The outline, die and
pins are those of the 1.125 GHz grade: the two grades' final layouts agree on
the die and on all 188 pins (``make outline_match OUTLINE_VIEW=def``), and a
pin moved by 0.144 um in a copy failed that check.

Not run
-------

The grade has no ``--release`` run and no hand-off yet, since its sign-off is
not PASS. The 1.125 GHz grade's constraints, written back by the timer on its
release layout, are byte-identical before and after the change to one pair of
constraint files. ``make signoff`` of the 1.125 GHz grade in a clean checkout
of commit 30cc094, without ``--record``, gave SIGNOFF PASS with ``lock``,
``goals`` and ``record`` judged, every script of the project passed, and its
final DEF is byte-identical to that of release 1.2 (33 minutes 26 seconds).
``make ci`` passed on the same commit in 470 seconds. A judged sign-off of the
1.25 GHz grade from a clean checkout, and the release runs of both grades from
one commit, are still to come.
