First sign-off at K = 4
=======================

The routed layout was first held to sign-off's timing checks alone
(``signoff run signoff/ballarat_dpd.toml --only slack,electrical,clocks``,
15 minutes), then ``make signoff`` ran every check on the next layout
(``build/signoff/full``, 20 minutes; ``free`` read 10 to 14 GB in use while
it ran).

.. image:: 2026-12-19-route.png

Timing checks
-------------

On the first final layout, slack and clocks passed (setup +19.3 ps at SS, hold
+7.3 ps at FF), and electrical failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Synthesis left the scan outputs tied low, with no port buffer, and the scan
stitch put its output gate (an AND2 of ``scan_en`` and the chain's last
output) straight on the port. The stitch now puts a BUFx4 between each gate
and its port, kept from removal by repair. On the next layout electrical
passed.

Full run
--------

The verdict was ``SIGNOFF FAIL``: 26 checks passed, five had nothing to judge,
and three failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 705 crossings with no [[crossing]] entry: u_cdc.answer_toggle (clk)
           to u_cdc.u_answer_sync.stage1 (ring_clk), u_cdc.applied (clk) to u_ring.refused (ring_clk), ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ballarat_dpd: run once with --record, and commit it

- ``scan_lockup_0`` is the lockup latch (DLLx1) that the scan stitch puts where
  chain 0 passes from the ring clock to the DSP clock. The layout adds it, so
  the sign-off configuration needs an ``[[allow]]`` entry for the latches
  ``scan_lockup_*``, with that reason.
- The configuration lists only the reset crossings. The 705 crossings are the
  ring-to-DSP and DSP-to-ring handshakes and the data that they qualify; the
  drafts are in ``build/signoff/full/crossings/unlisted.toml``. They follow
  from the RTL, not from the layout.
- No figures are recorded yet in ``runs/signoff.csv``.

Figures of the full run (``build/signoff/full/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes and corners
     - +15.0 ps at SS, from ``scan_in[0]`` into a ring register under the one-period crossing bound
   * - Setup slack at the outputs
     - +97.8 ps at SS (``y_out_data[10]``)
   * - Hold slack
     - +7.3 ps at FF, +13.3 ps at TT, +21.3 ps at SS
   * - Clock latency of ``clk``
     - 288 ps at SS, 223 ps at TT, 185 ps at FF
   * - Skew at the ``clk`` port registers, from their mean arrival
     - 4.8 ps at SS, 3.2 ps at TT, 3.4 ps at FF, against 30 ps
   * - Clock latency of ``ring_clk``
     - 137 ps at SS, 99 ps at TT, 78 ps at FF
   * - Skew at the ``ring_clk`` port registers, from their mean arrival
     - 1.2 ps at SS, 1.3 ps at TT, 1.3 ps at FF
   * - Clock slew at register pins
     - 41.7 ps at TT, against 60 ps
   * - Cell area, utilization
     - 8,017 um2, 55.5%
   * - Router faults, DRC, LVS
     - 0, pass (23,140 markers of rules that stock blocks break too), pass
   * - Power, static drop
     - 73.8 mW at TT, 0.56% on VDD and 0.53% on VSS

The paths that touch the SRAMs rest on their typical-only timing view, and
the power and drop on the 4 mW that the specification assumes for each SRAM,
so those figures are estimates.

What is not yet checked
-----------------------

- ``make signoff`` ran with the synthesized netlist taken as up to date
  (``-o build/synth/ballarat_dpd.v``). The netlist is older than the layout
  part of ``constraints/func.sdc`` that changed for ``scan_en``, which
  synthesis does not read, so a plain ``make signoff`` would synthesize again
  first.
