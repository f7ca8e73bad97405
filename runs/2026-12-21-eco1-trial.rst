ECO 1 trial round on the release 1.4 database
=============================================

ECO 1 adds the saturation status (specification, section Saturation status)
to the routed database of the 1.125 GHz grade at release 1.4. Before the
signed-off ECO run, one trial round of ``make eco1`` ran on a copy of that
database (final DEF sha256 07e5f0e94a2f24b9, the release build's), at four
layout threads, to set the ECO's own targets. A second ``make eco1`` from the
same files gave the same final DEF (sha256 5f8c2d36817e01fe). The trial's
sign-off checks were ``signoff run signoff/ballarat_dpd_eco1.toml --only
frozen,slack -j 4`` and, after it, ``--only
placement,routing,antenna,structure,crossings``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 114 s
   PASS  slack        36 of 36 items passed, 347 s
   figures: period_ns=0.889 setup_slack_ns=0.026916 hold_slack_ns=0.012667
   SIGNOFF PARTIAL ballarat_dpd_eco1 (not signed off): 2 passed

Placement, routing, structure and crossings passed, and antenna had nothing
to judge.

What the round changed
----------------------

The SAT sweep of the patched netlist against the start found 29 new
registers and no changed start register, apart from the seven
``u_ring.ring_out_data`` bits of the read path, which are patched by hand
around their cells. Every endpoint of the final netlist was then proven equal
to the patched netlist (7,900 endpoints).

==============  =====  =========================================================================
Figure          Trial  Basis
==============  =====  =========================================================================
cells_added     127    29 scan flip-flops and 68 gates of the patch's synthesis, 21 read
                       multiplexer gates, 9 hold buffers of the first repair round on 5 scan
                       hops that the stitch changed or a new flip-flop's SI; no scan or clock
                       cell, since the new flip-flops use existing ``scan_en``, chain and leaf
                       nets
cells_removed   0      the read multiplexer is patched around its cells
cells_resized   0      start cells are held in size in every repair
cells_moved     0      start cells are locked at each legalization
nets_rerouted   275    245 nets of the patch (118 new, 52 with a new load, 53 scan, 12
                       ``scan_en``, 10 clock leaves), 18 of the hold repair, and 12 neighbours
                       that the router moved
==============  =====  =========================================================================

Fill is taken out and placed again, and the frozen check does not count it.

Targets
-------

The ECO's goals in ``signoff/ballarat_dpd_eco1.toml`` are set from this
round before the signed-off run: at most 140 cells added and 300 nets
rerouted, which leave room for a repair round that finds a few more
endpoints, and no cell removed, resized or moved.

Timing of the trial
-------------------

From the trial's slack check, against the release 1.4 runs: setup at SS
+26.9 ps (unchanged), the east outputs +80.4 ps at SS (+80.8 ps in the
release), hold +12.7 ps at FF in both modes (unchanged). The scan chains went
from 911, 911 and six of 910 to seven of 914 and one of 913, with the five
ring flip-flops in chain 0's ring segment and 63 cells moved between chains
at their ends. The scan shift test passed on the ECO netlist in phase and with
``clk`` 400 ps late.

Not run in the trial: the full sign-off, the project's reports on the ECO
layout, and the hand-off.
