Routing, ECO and GDS of derivative K3
=====================================

.. note::

   The commits that this record names (such as 4e05b05, 725db46, e353a9a and
   64c1660) were made in a working history that was not kept. Their content
   stands in commits 51290f1 to c47eacc, and record Release 1.6 runs every
   level again from a clean checkout of commit c47eacc.

The run of the record First placement of derivative K3 went on from global
routing, which had no overflow and +14.6 ps of setup slack at SS, through
detailed routing, the two rounds of the ECO stage on extracted wires and the
final report to the merged GDS. It is ``make LEVEL=ballarat_dpd_k3 final``
from commit 58f36ea, 320 s after synthesis with 8 threads. The final DEF has
sha256 6b4abbbd2a869ccf, which an earlier run of the same flow and a run from an
empty build folder with the commits that add these records also gave.

Routing and the ECO stage
-------------------------

Detailed routing ended with no violation and no antenna fault. The first ECO
round found hold under its 12 ps margin in both modes and repaired it:

.. code-block:: text

   ECO round 1, before repair: worst hold at the fast corner 5.6 ps functional, -21.8 ps test mode, under the 12 ps margin
   [INFO RSZ-0032] Inserted 226 hold buffers.
   [INFO RSZ-0032] Inserted 377 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   ECO round 2, before repair: worst hold at the fast corner 12.7 ps functional, 12.7 ps test mode, meets the 12 ps margin

The first insertion repairs the functional mode, the second the test mode,
where both clocks capture together and the paths between them carry the
20 ps budget between the clock pins. The block's 1.125 GHz grade starts the
same round at +6.5 ps and -28.8 ps and inserts 194 and 612 hold buffers
(its rebuild of the same day, byte for byte release 1.4's).

Worst slack by class in ps after the ECO stage, from ``5_4_eco_*`` on the
wires extracted from the final DEF, with scan, clock gates, 5% OCV and
uncertainty:

=================  ==========  ==========  ==========  ==========
Class              Setup at    Hold at     Setup at    Hold at
                   SS, func    FF, func    SS, test    FF, test
=================  ==========  ==========  ==========  ==========
Port in            +209.7      +14.3       +4,045.9    +14.3
Port out           +75.4       +37.6       +4,753.3    +37.6
Register to        +26.2       +12.7       +4,771.1    +12.7
register
Into SRAM          +505.6      +24.2       +9,616.6    +24.2
Out of SRAM        +567.7      +108.6      +9,678.7    +108.6
Accumulator loops  +108.2      +13.3       +9,219.2    +13.3
=================  ==========  ==========  ==========  ==========

The worst setup path is again the lag registers of the commit into a basis
term's partial products (``u_cdc.lags[0]`` to
``u_basis.g_term[0].part_i[0][25]``), at +26.2 ps. The port registers of
``clk`` lie within 3.0 ps of the mean arrival at SS, those of ``ring_clk``
within 0.7 ps, and the SRAM clocks 86 to 116 ps ahead of their driving
registers at SS and 51 to 69 ps at FF.

The accumulator loop report on the final DEF (``make LEVEL=ballarat_dpd_k3
report_accumulators``), with wires estimated from placement since there is no
sign-off run yet, found the six accumulators of K = 3:

.. code-block:: text

   Found 240 of 240 accumulator registers
   total                               240     102.5      47.4          0   1712  186  10.9%  1526  89.1%     0   0.0%
   PASS: Accumulator loops, setup SS and hold FF, 0 failed

Spare cells
-----------

The final stage held the spares to the placed design after the clock tree,
routing, the ECO stage and the final report (``make check_spares`` for
``4_cts``, ``5_route``, ``5_4_eco`` and ``6_final``). Each passed with the
same lines:

.. code-block:: text

   PASS: spares kept: 368 spare cells with their masters and places, fixed
   PASS: spare connections: every tie net and open output as placed
   PASS: spare clock leaves: 54 spare flip-flops on 28 ungated leaf buffers of their own clocks

Figures against ECO 1
---------------------

ECO 1's figures are those of its sign-off (record Release 1.5, ECO 1), the
derivative's those of the flow's own reports and checks, so the slack of the
two columns is not measured alike.

=================================  ==========================  ==========================
Figure                             ECO 1 (K = 4), sign-off     Derivative K3, flow
=================================  ==========================  ==========================
Die                                195.64 by 123.66 um         178.47 by 113.40 um
SRAMs                              7                           6
Cells                              54,100                      44,052 (368 spares)
Cell area, SRAMs and taps aside    7,959 um2                   6,546 um2
Utilization after routing          55.21%                      55.35%
SLVT share                         11.16%                      13.19%
Setup at SS                        +26.9 ps                    +26.2 ps
Hold at FF, both modes             +12.7 ps                    +12.7 ps
DRC violations after routing       0                           0
=================================  ==========================  ==========================

The utilization after routing is the outline report's (``make
LEVEL=ballarat_dpd_k3 report_outline``):

.. code-block:: text

   PASS: utilization 55.35% (standard cells, taps and SRAMs over the core), target 54 +- 2 points
   PASS: aspect ratio 1.585 (core width over height), target 1.6 +- 0.03

What is not checked here
------------------------

- No sign-off run of the derivative has been made, so its setup and hold,
  clock and port figures, DRC, LVS, power and drop are the flow's or not yet
  measured. The derivative's sign-off and its comparison with ECO 1's
  power and drop come with that run.
- The SRAM timing rests on its typical-only view with a 10% derate.
