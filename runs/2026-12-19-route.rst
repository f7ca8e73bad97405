Routing, ECO and GDS at K = 4
=============================

``make final`` took the design from the clock tree through global route,
detailed route on M1 to M7 (signals on M2 to M7), the antenna check, filler
cells, the ECO stage and the final report to the merged GDS in
``build/flow/results/final``. Two runs stopped in routing before that, both on
the SRAMs.

.. image:: 2026-12-19-route.png

SRAM pins between tracks
------------------------

The first global route stopped at pin access: the router found no access point
on any of the 917 signal pins of the seven SRAMs. The SRAM pins lie on M4 at
60 nm plus multiples of 288 nm from the macro's lower edge, and the M4 tracks
run every 48 nm from 12 nm. The south row stood on the core edge at 1.080 um
and the north pair at 80.580 um, both 24 nm off the track grid, so every pin
lay between two tracks.

The floorplan now moves each row to the nearest y that puts the pins on the
tracks, up for the south row (1.104 um) and down for the north pair
(80.544 um). The outline cannot put both rows on tracks and flush with the
core, since 450 rows of 270 nm less the 42 um SRAM height is no multiple of
48 nm. The floorplan check now accepts an SRAM row that stands less than one
M4 track (48 nm) inside the core edge, and passes (32 of 32 items).

SRAMs back to back
------------------

The next detailed route left two M4 spacing faults, and the router's own check
listed 440 more among cells: all of them between the SRAMs that stand back to
back (``g_term[0]`` against ``g_term[1]``, ``g_term[2]`` against
``g_term[3]``). Snapping each SRAM to the site grid had left them 20 nm apart,
and their M4 supply pins run to both edges, against an M4 spacing of 24 nm.
The floorplan now keeps at least 100 nm between SRAMs that stand back to back.
The next detailed route finished with no fault.

Global route and ECO
--------------------

The figures below are those of the layout that went to sign-off, which also
has the scan output buffers of the sign-off record. Global route overflowed 27
tracks after its first iterations and none at the end, and used 18% of the
tracks. The tightest spot is 89% full, at (103.7, 75.2) um, between the
correlators and the update unit. The ECO stage reads the routed wires as
extracted in a session of its own, reads the constraints again, and repairs
limits, setup and hold with the flow's margins (0 ps setup, 5 ps hold). It
found nothing failing, padded 314 ends that met hold by under 5 ps with 249
buffers, routed the 569 nets that this touched with no fault, and filled the
rows again.

Worst slack by class (ps), from ``5_1_grt_*.rpt`` (global route wires) and
``5_4_eco_*.rpt`` (extracted wires, before and after the ECO):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, route
     - Setup, extracted
     - Setup, after ECO
     - Hold, route
     - Hold, extracted
     - Hold, after ECO
   * - Port in
     - +11.2
     - +42.9
     - +20.6
     - +11.2
     - +5.1
     - +11.6
   * - Port out
     - +59.9
     - +78.7
     - +78.7
     - +40.2
     - +46.3
     - +46.3
   * - Register to register
     - +10.6
     - +17.6
     - +17.6
     - +6.6
     - +6.9
     - +7.3
   * - Into SRAM
     - +449.7
     - +478.6
     - +478.6
     - +28.6
     - +32.1
     - +32.1
   * - Out of SRAM
     - +560.6
     - +573.4
     - +573.4
     - +80.1
     - +97.1
     - +97.1
   * - Accumulator loops
     - +121.0
     - +123.3
     - +123.2
     - +10.3
     - +10.7
     - +13.2

After the ECO, the cell area (SRAMs aside) is 8,120 um2 and utilization 55%.
SLVT cells are 11.8% of all cells and 7.7% of the accumulator loops'. At SS
the clock latency of ``clk`` over every register has a mean of 283 ps and
runs from 277 to 291 ps. The port registers lie within 5.2 ps of their own
mean arrival (the skew at the port registers). Every SRAM leads its registers
by 103 to 141 ps at SS and 63 to 91 ps at FF.

What is not yet checked
-----------------------

- These figures come from the flow's own extraction and reports. The sign-off
  run on this layout is in its own record.
