Clock trees at K = 4
====================

``make cts`` builds both trees from the plan. Before the tree is built,
``flow/cts_setup.tcl`` takes the seven SRAM clock pins off their nets and sets
clock wires to M5's resistance. The tree is built from LVT buffers (BUFx4 to
BUFx12) with a 20 ps skew bound and a 60 ps slew aim. ``flow/cts_repair.tcl``
then evens out the gated branches, hangs each SRAM clock pin on an early net
of the tree through its own cell, reads the constraints again against the
built tree and repairs setup and hold at both corners.

.. image:: 2026-12-19-cts.png

First tree
----------

The first tree hung every SRAM through a buffer, and timed ``scan_en`` in
layout with 444 ps outside the block, as the scan inputs are. It missed setup
by 58.1 ps, with a TNS of -27.9 ns over 2,340 ends:

=================  ============  ============
Class              Setup at SS   Hold at FF
=================  ============  ============
Port in            -58.1         +5.8
Register to        -22.6 (195)   +5.2
register
Into SRAM          +460.1        +15.8
=================  ============  ============

Three causes were found in the paths and the tree:

- The worst ends were all ``scan_en``, to scan enables in the ring domain and
  to the capture clock gate. Once the port budgets count from the built tree,
  the input delay of ``scan_en`` starts at the reference register's 312 ps
  latency, so 444 ps outside and 135 ps of enable tree no longer fit the one
  period that bounds a crossing. Repair went by these ends and left the
  register paths. ``scan_en`` changes only between shift cycles, and sign-off
  holds it constant in the functional mode, so the layout constraints now give
  it no late budget outside the block (``constraints/func.sdc``, layout part
  only).
- The capture branch was 55 ps later than the rest of the tree (350 ps
  against 295 ps at SS), because its gate stood behind a leaf buffer and drove
  two more levels. The hook now moves the clock input of each gate whose
  registers miss the rest by over 8 ps onto the tree net that brings them
  nearest, measures again, and keeps the best net tried.
- The two capture SRAMs could only hang on the capture gate's own output,
  which put them 20 ps ahead of their registers at SS (14.6 ps at FF), well
  short of the planned 75 ps and 45 ps. Each capture SRAM now gets its own copy
  of the capture clock gate, with the same enable and test enable, clocked from
  an early net of the main tree. The equivalence of the copy to the original
  gate is a matter of enables, which sign-off proves.

After the fixes
---------------

From the run that went on to the final layout (``4_cts_*.rpt``):

=================  ============  ============
Class              Setup at SS   Hold at FF
=================  ============  ============
Port in            +11.1         +7.1
Port out           +47.5         +43.3
Register to        +15.5         +5.6
register
Into SRAM          +440.1        +36.0
Out of SRAM        +564.9        +74.1
Accumulator loops  +122.3        +10.5
=================  ============  ============

TNS is zero. The gated branches lie within 5.3 ps of the rest of the tree.
Clock latency at the registers, midway between early and late, on estimated
wires, from the flow's clock report. The mean and the spread from the
earliest to the latest arrival are over every register of the clock. The last
column is the skew at the port registers, the largest distance of a port
register's arrival from the mean arrival of the port registers.

==========  ======  =======  ==========  ===================
Clock       Corner  Mean     Spread      Port registers,
                    (ps)     (ps)        from their mean (ps)
==========  ======  =======  ==========  ===================
clk         SS      317.5    312 to 325  4.2
clk         FF      205.9    200 to 213  4.7
ring_clk    SS      149.9    149 to 151  0.5
ring_clk    FF      83.8     83 to 85    0.5
==========  ======  =======  ==========  ===================

Every SRAM clock pin leads the mean clock of its driving registers by 109 to
160 ps at SS and 63 to 104 ps at FF. The five alignment SRAMs hang on the
first net of the tree through a BUFx4, the capture SRAMs through the gate
copies. Sign-off's figures at all three corners, on extracted wires, are in
the sign-off record.

What is not yet checked
-----------------------

- The typical corner is not loaded in the flow. Latency and skew at TT come
  from sign-off's clock check only.
- The 20 ps skew bound, the 60 ps slew aim and the 8 ps branch tolerance were
  set once from the plan and not varied.
- The tree hangs all seven SRAM cells on the root net, which lengthens that
  net. A level with a closer net would cost less wire, but none of the first
  level lies near enough to give the offset.
