# Ballarat-DPD

Ballarat-DPD is an adaptive DAC distortion canceller for one RF port of a cable
headend transmitter. It adds K = 4 third-order basis terms, each weighted by an
adapted complex coefficient, to the live input at one complex sample per cycle of
a 1.125 GHz clock, and adapts the coefficients from the observed DAC output. It
is hardened as one flat ASAP7 macro with seven 256x64 SRAMs, and the chip places
four copies, one per DAC port. This is release 1.0 (see the
[release notes](doc/release-notes.rst)).

![Placement of the block, 195.6 by 123.7 um, with its SRAMs and pin groups](runs/ballarat_dpd.png)

## Targets and results

The figures come from `make signoff` in a clean checkout of commit 166858c,
with `lock`, `goals` and `record` judged, followed by
`signoff run signoff/ballarat_dpd.toml --release` and `make handoff` on the
same build ([record](runs/2026-12-20-release.rst)). The block is one flat
level, so its sign-off timing is its flat timing.

| Target | Specification | Measured |
|---|---|---|
| DSP clock, setup | 0.889 ns at SS, 5% OCV, 27 ps uncertainty | +19.5 ps worst slack at SS |
| Hold | met at FF, 8 ps uncertainty | +13.3 ps at FF inside the block, +5.6 ps at the scan input `scan_in[0]` |
| Ring clock | 4.0 ns, asynchronous | met in the same runs |
| Scan shift | 100 MHz on 8 chains | +4.57 ns setup at SS, +5.6 ps hold at FF |
| Port budgets | west 400 ps, south 445 ps, east 578 ps, ring 1.6 ns | met; +59.0 ps at the east outputs |
| Skew at the port registers | within 30 ps of the mean arrival | 9.0 ps (clk), 1.6 ps (ring_clk) at SS, from the mean; 17.6 and 3.0 ps earliest to latest |
| Latency, x_in to y_out | at most 10 cycles, fixed | 8 cycles in every bench run, at K = 2, 3 and 4 |
| Throughput | 1 sample per cycle for any K from 2 to 4 | 1.0 (test=workload) at K = 2, 3 and 4 |
| Cells | about 53,000 | 50,225 at synthesis, 55,580 after layout |
| Outline | near 1.6:1, 54%, fixed at RTL freeze | die 195.642 by 123.660 um, core 193.5 by 121.5 um (1.59:1), 55.6% routed |
| Signal layers | M1 to M7 | M2 to M7 used, nothing above M7 |
| Static IR drop | within 2.5% per rail, 4 mW per SRAM | 0.50% (VDD), 0.49% (VSS) at 74.2 mW (estimate), leaving about 2.0 points for the chip's grid |
| SLVT share | at most 35% of cells | 13.8% |
| Accumulator loops | closed, no exception | +123.5 ps setup at SS, +41.7 ps hold at FF, 320 of 320 endpoints, no exception, 5.3% SLVT ([report](runs/ballarat_dpd_accumulator_loops.txt)) |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts |

The skew at the port registers is the largest distance of a port register's
clock arrival from the mean arrival of the port registers of its clock, as the
specification defines it. The release run recorded only the spread from the
earliest to the latest arrival (17.6 and 3.0 ps), from the project's port clock
report. The figures from the mean come from the full sign-off of commit
0b6ccdd ([record](runs/2026-12-20-review.rst)), whose final layout the release
run rebuilt byte for byte.

The sign-off command gave SIGNOFF PASS on that layout with 29 checks passed,
`lock`, `goals` and `record` among them, and `frozen`, `antenna`, `rebuilt`,
`levels` and `faults` not applicable (nothing is frozen, listed or planted, and
ASAP7 has no antenna rules). The run with `--release` gave SIGNOFF PASS as well.
The project's own scripts passed in the same `make signoff`: scan shift
through every chain, the four-state reset test, two blocks in series on the
ring, the probe of the first transfer after each reset, the correlator's
limits, Vt share, port clocks, accumulator loops, latency and throughput, and
the outline. Nothing is open in `signoff/pending`. `make handoff` built every
view and read each back.

## What is closed and what is open

Closed: every target of the specification above, at SS and FF, in the
functional and the scan shift mode; the hand-off views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF at SS and FF, constraints of both modes) and the
accumulator loop report.

Open, and stated in the documents:

- Power, drop and SRAM timing are estimates. The kit's SRAM has a typical view
  only, so its timing serves every corner with a 10% derate, and the
  specification's 4 mW is added to each SRAM's Liberty power.
- The ASAP7 extraction rules hold one RC model, so the SS and FF parasitics
  carry the same wires.
- Three mutants survive the testbench: two in the accumulator saturation,
  which no port can reach (the correlator's own test drives it), and the
  x buffer's SRAM enable stuck high, which no port shows.
- The scan test shifts only. There is no capture or ATPG pattern set, and
  equivalence covers the functional mode (`scan_en` low).
- The first transfer of the south port after a DSP reset reaches no port, so
  only the RTL probe (`make port_reset`) checks it.
- Hold at `scan_in[0]` is +5.6 ps at FF, on purpose, because its
  functional-mode setup window has no room for more delay. Hold inside the
  block is repaired to 12 ps, which leaves room for flat timing at the chip.

## Using it

The interface is in the [interface specification](doc/interface.rst), the
design with its floorplan, clocking, resets and timing exceptions in the
[specification](doc/specification.rst), the hand-off views in the
[integration notes](doc/integration.rst), and the reviews of the plan in the
[design review](doc/design_review.rst). The RTL is frozen, with the outline fixed
at the sizes that the specification derives.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the
tools named in [tools/README.rst](tools/README.rst), where every tool-specific
file lives.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants; synthesis and placement; the floorplan check; equivalence of the placed netlist; the early sign-off; the four-state, scan shift, two-block ring, port reset and correlator simulations; the bench at K = 2, 3 and 4 |
| `make synth` | synthesis into `build/synth` |
| `make counts` | synthesis at K = 2, 3 and 4 into `runs/cell_counts.csv` |
| `make place` | the layout flow through placement into `build/flow` |
| `make final` | the flow to the routed, filled and merged GDS |
| `make signoff` | rebuilds what is missing, runs the full sign-off and the project's own scripts |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC views and the accumulator loop report in `build/handoff`, each read back |

A rebuild from a clean checkout takes about 45 minutes with `make signoff`, 24
of them in the sign-off command, and needs about 25 GB of memory at its peak.
`make handoff` then takes about 13 minutes, and `make ci` about 11. `build/` may
be a link to a larger disk. Runs and their records are in `runs/`.
