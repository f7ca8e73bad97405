# Ballarat-DPD

Ballarat-DPD is an adaptive DAC distortion canceller for one RF port of a cable
headend transmitter. It adds K = 4 third-order basis terms, each weighted by an
adapted complex coefficient, to the live input at one complex sample per cycle of
a 1.125 GHz clock, and adapts the coefficients from the observed DAC output. It
is hardened as one flat ASAP7 macro with seven 256x64 SRAMs, and the chip places
four copies, one per DAC port.

![Routed layout, 195.6 by 123.7 um](runs/ballarat_dpd.png)

## Targets and results

The figures come from the full sign-off of commit 0b6ccdd
([record](runs/2026-12-20-review.rst)), whose layout the flow rebuilt from a
clean checkout. The block is one flat level, so its sign-off timing is its flat
timing.

| Target | Specification | Measured |
|---|---|---|
| DSP clock, setup | 0.889 ns at SS, 5% OCV, 27 ps uncertainty | +19.5 ps worst slack at SS |
| Hold | met at FF, 8 ps uncertainty | +13.3 ps at FF inside the block, +5.6 ps at the scan input `scan_in[0]` |
| Ring clock | 4.0 ns, asynchronous | met in the same runs |
| Port budgets | west 400 ps, south 445 ps, east 578 ps, ring 1.6 ns | met; +59.0 ps at the east outputs |
| Skew at the port registers | within 30 ps | 17.6 ps (clk), 3.0 ps (ring_clk) at SS, earliest to latest |
| Latency, x_in to y_out | at most 10 cycles, fixed | 8 cycles in every bench run |
| Throughput | 1 sample per cycle | 1.0 (test=workload) |
| Cells | about 53,000 | 50,225 at synthesis, 55,580 after layout |
| Outline | near 1.6:1, 54%, fixed at RTL freeze | 193.5 by 121.5 um core (1.59:1), 55.6% routed |
| Signal layers | M1 to M7 | M2 to M7 used, nothing above M7 |
| Static IR drop | within 2.5% per rail, 4 mW per SRAM | 0.50% (VDD), 0.48% (VSS), at 74.2 mW |
| SLVT share | at most 35% of cells | 13.8% |
| Accumulator loops | closed, no exception | +123.5 ps setup at SS, +41.7 ps hold at FF, at most 9% SLVT |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts |

The sign-off command gave SIGNOFF PASS on that layout, and the project's own
scripts (scan shift through every chain, four-state reset test, two blocks in
series on the ring, Vt share, port clocks, accumulator loops, latency and
throughput, outline) passed. Nothing is open in `signoff/pending`. Power, drop
and SRAM timing are estimates, since the SRAM has a typical view only and its
power is taken as 4 mW. Hold inside the block is repaired to 12 ps, which
leaves room for flat timing at the chip; the scan inputs keep 5 ps, because
their functional-mode setup window has no room for more delay.

## Using it

The interface is in `doc/interface.rst`, the specification with its floorplan and
clocking in `doc/specification.rst`, the hand-off views in `doc/integration.rst`,
and the reviews of the plan in `doc/design_review.rst`. The RTL is frozen, with the
outline fixed at the sizes the specification derives. The fixes of the second
review (a missing observation adds no error, and a ring node finishes a frame
in flight when its reset arrives) changed the RTL after the freeze, inside the
same outline.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the
tools named in `tools/README.rst`, where every tool-specific file lives.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants; synthesis and placement; the floorplan check; equivalence of the placed netlist; the early sign-off; the four-state, scan shift and two-block ring simulations |
| `make synth` | synthesis into `build/synth` |
| `make place` | the layout flow through placement into `build/flow` |
| `make final` | the flow to the routed, filled and merged GDS |
| `make signoff` | rebuilds what is missing, runs the full sign-off and the project's own scripts |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC views in `build/handoff` |

A rebuild from a clean checkout takes about 48 minutes with `make signoff`, 27 of
them in the sign-off command, in at most about 15 GB; `make ci` takes about 10. `build/` may be a link to a larger disk. Runs and their records
are in `runs/`.
