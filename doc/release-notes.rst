Ballarat-DPD release notes
==========================

Release 1.0
-----------

Release 1.0 is commit 166858c. It is the block signed off at the
specification's targets: ``make signoff`` in a clean checkout of that commit
gave SIGNOFF PASS with the locked limits, the outline goal and the run record
judged, and every script of the project passed. ``signoff run
signoff/ballarat_dpd.toml --release`` on the same build passed, and ``make
handoff`` built and read back every view. The run record is
``runs/2026-12-20-release.rst``. Later commits change only records and
documents.

The release contains:

- the RTL of Ballarat-DPD at K = 4, frozen, with its reference model,
  self-checking testbench (12 runs) and the unit tests of the correlator, the
  reset probe, the two-block ring, the four-state reset and the scan shift;
- the constraints of the functional and the scan shift mode, and the layout's
  own constraints;
- the synthesis, scan, floorplan, power grid, placement, clock tree, routing
  and ECO scripts, which rebuild the layout from the checkout;
- the sign-off configuration and the locked limits;
- the specification, the interface specification, the integration notes and
  the design review;
- the targets that build the hand-off views: GDS, LEF, Liberty at SS and FF,
  netlist, SPEF at SS and FF, the constraints of both modes and the
  accumulator loop report.

Main figures of the release run: setup +19.5 ps at SS, hold +5.6 ps at FF
(+13.3 ps inside the block), latency 8 cycles and one sample per cycle at
K = 2, 3 and 4, 55,580 cells placed in a die of 195.642 by 123.660 um, static
drop 0.50%, power 74.2 mW (estimate). The README gives the full table.

Known limits of this release:

- SRAM timing, power and drop rest on the kit's typical-only SRAM view and the
  specification's 4 mW per instance, so they are estimates.
- One RC model serves the SS and the FF parasitics.
- The scan test shifts only, with no capture patterns.
- Three mutants survive the top-level testbench: two in the accumulator
  saturation, which no port reaches, and the x buffer's SRAM enable stuck
  high, which no port shows.
- The first south transfer after a DSP reset is checked on the RTL only.
