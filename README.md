# Ballarat-DPD

Ballarat-DPD is an adaptive DAC distortion canceller for one RF port of a cable
headend transmitter. It adds K = 4 third-order basis terms, each weighted by an
adapted complex coefficient, to the live input at one complex sample per cycle of
its DSP clock, and adapts the coefficients from the observed DAC output. It
is hardened as one flat ASAP7 macro with seven 256x64 SRAMs, and the chip places
four copies, one per DAC port. It comes in two speed grades with the same RTL,
ports, pins, SRAMs and outline: 1.125 GHz (`clk` at 889 ps) and 1.25 GHz (`clk`
at 800 ps). This is release 1.3 (see the [release notes](doc/release-notes.rst)).

![Placement of the 1.125 GHz grade, 195.6 by 123.7 um, with its SRAMs and pin groups](runs/ballarat_dpd.png)

## Targets and results

The figures come from `make signoff` and `make GRADE=1250 signoff` in a clean
checkout of commit 0b2b69d, with `lock`, `goals` and `record` judged, followed
by the `--release` run and `make handoff` of each grade on the same build
([record](runs/2026-12-20-release-1.3.rst)). The block is one flat level, so
its sign-off timing is its flat timing. The test mode covers the shift and the
capture of full scan at 10 ns in both grades.

| Target | Specification | 1.125 GHz grade | 1.25 GHz grade |
|---|---|---|---|
| DSP clock, setup | 889 or 800 ps at SS, 5% OCV, 27 ps uncertainty | +34.0 ps at SS, a basis term's product behind the lag registers (`u_cdc.lags[9]` to `u_basis.g_term[2].part_q[0][28]`) | +24.3 ps at SS, the same class (`u_cdc.lags[4]` to `u_basis.g_term[1].part_i[1][17]`) |
| Hold | met at FF, 8 ps uncertainty | +13.9 ps at FF in both modes, a scan hop | +14.0 ps at FF in the functional mode, +11.2 ps in the test mode (a receiver of ring data) |
| Ring clock | 4.0 ns, asynchronous | met in the same runs | met in the same runs |
| Test mode, shift and capture | 100 MHz on 8 chains, both clocks in phase | +4.37 ns setup at SS (`scan_en` to a clock gate), hold as above; receivers between the clocks +14.8 ps at FF with no exception | +4.42 ns setup at SS, hold as above; receivers +11.2 ps at FF with no exception |
| Port budgets | west, south, east 45%, 50%, 65% of the period; ring 1.6 ns | met; east outputs +97.7 ps at SS (`y_out_data[22]`) | met; east outputs +77.3 ps at SS (`y_out_data[4]`) |
| Skew at the port registers | within 30 ps of the mean arrival | 5.8 ps functional (clk, FF), 8.6 ps test | 3.8 ps functional (clk, SS), 5.6 ps test |
| Latency, x_in to y_out | at most 10 cycles, fixed | 8 cycles in every bench run, K = 2, 3 and 4 | 8 cycles in every bench run |
| Throughput | 1 sample per cycle for any K from 2 to 4 | 1.0 at K = 2, 3 and 4 | 1.0 at K = 2, 3 and 4 |
| Cells | about 53,000 (at most 106,000) | 50,225 at synthesis, 54,307 after layout | 53,274 at synthesis, 57,822 after layout |
| Outline | near 1.6:1, fixed at RTL freeze; 54% and 55% | die 195.642 by 123.660 um, core 1.59:1, 55.34% routed | the same die and pins, 56.96% routed |
| Signal layers | M1 to M7 | nothing above M7 | nothing above M7 |
| Static IR drop | within 2.5% per rail | 0.52% VDD, 0.53% VSS at 74.1 mW (estimate) | 0.58% VDD, 0.57% VSS at 84.5 mW (estimate) |
| SLVT share | at most 35% of cells | 11.80% | 17.85% |
| Accumulator loops | closed, no exception | +123.3 ps setup at SS, +44.1 ps hold at FF, 320 of 320 | +109.6 ps setup at SS, +48.1 ps hold at FF, 320 of 320 |
| Timing exceptions | none inside one clock, a reason for each | 11 over 934 endpoints | 11 over 934 endpoints |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts | 0 violations, 0 opens, 0 shorts |
| Bench, RTL and netlists | bit-exact against the model | every run passed | all but the two `test=commands` runs, which fail the bench's phase check (below) |

The worst setup paths of both grades carry 700 to 800 ps of data through
adder chains, in a basis term's product behind the lag registers or a
correlator's partial products, and their launch clock arrives 41 to 47 ps
after their capture clock with the 5% derates. The record lists the five worst
of each grade. The skew at the port registers is the largest distance of a port
register's clock arrival from the mean arrival over every register of its
clock, as the sign-off measures it, and the port budgets count from the
register nearest that mean.

The 1.125 GHz grade is signed off. The sign-off command gave SIGNOFF PASS with
29 checks passed, `lock`, `goals` and `record` among them, and `frozen`,
`antenna`, `rebuilt`, `levels` and `faults` not applicable. The run with
`--release` passed as well. `make handoff` built every view from the
sign-off's own parasitics, after checking that the sign-off passed on the same
layout and constraints, and read each back.

The 1.25 GHz grade is not signed off. The sign-off command gave SIGNOFF OPEN:
every check passed except the testbench's check that commands cross at 6 or
more of 8 phases of `clk`, which fails in the two `test=commands` runs on the
RTL and both netlists with no data mismatch, and the coverage and mutant runs
that need those runs. The testbench runs `ring_clk` at a fixed 4.000 ns,
exactly five periods of 800 ps, so every command crosses at the same phase.
These items stand in `tb/pending`, the `--release` run fails on them, and
`make GRADE=1250 handoff` ships the grade's views with a status file that says
that they are not signed off. `make outline_match` found the two grades'
abstracts identical in outline and pins.

The project's own scripts passed in both grades' `make signoff`: scan shift
through every chain in phase and with `clk` 400 ps late, the four-state reset
test, two blocks in series on the ring, the first transfer after each reset,
the correlator's limits, Vt share, port clocks, accumulator loops, scan timing,
worst paths, latency and throughput, and the outline.

## What is closed and what is open

Closed: every target of the specification above for the 1.125 GHz grade, at
SS and FF, in the functional and the test mode, and every target of the
1.25 GHz grade that the sign-off and the scripts measure; the hand-off views
of both grades (GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF,
constraints of both modes), the accumulator loop report and the scan timing
report.

Open, and stated in the documents:

- The 1.25 GHz grade's command crossings are judged at one phase only, for
  the reason above, so the grade is not signed off. The same RTL's crossings
  pass at 8 of 8 phases in the 1.125 GHz grade.
- The 1.25 GHz grade's utilization after routing, 56.96%, is inside its
  target by 0.04 points.
- Power, drop and SRAM timing are estimates. The kit's SRAM has a typical view
  only, so its timing serves every corner with a 10% derate, and the
  specification's 4 mW (4.5 mW in the 1.25 GHz grade) is added to each SRAM's
  Liberty power.
- The ASAP7 extraction rules hold one RC model, so the SS and FF parasitics
  carry the same wires.
- Three mutants survive the testbench: two in the accumulator saturation,
  which no port can reach (the correlator's own test drives it), and the
  x buffer's SRAM enable stuck high, which no port shows.
- The scan test simulates shift only, with a pause at `scan_en` low. Capture
  is timed in the test mode but not simulated, there is no ATPG pattern set,
  and equivalence covers the functional mode (`scan_en` low).
- The first transfer of the south port after a DSP reset reaches no port, so
  only the RTL probe (`make port_reset`) checks it.
- The shipped constraints name port reference registers chosen on the SS
  wires, so the read-back at FF can differ from the sign-off by up to about
  1 ps, and `flow/handoff_differences.tsv` (and `_1250.tsv`) list each such
  endpoint with its cause (integration notes, section Clocks and port budgets).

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

The targets below build the 1.125 GHz grade into `build`, and with `GRADE=1250`
the 1.25 GHz grade into `build/grade1250`. `make ci` and `make outline_match`
cover both grades.

| Command | What it does |
|---|---|
| `make ci` | the test command, for both grades in turn: bench, coverage and mutants; synthesis and placement; the floorplan check; equivalence of the placed netlist; the early sign-off; the four-state, scan shift, two-block ring, port reset and correlator simulations; the bench at K = 2, 3 and 4, where a failed run passes only under its row in `tb/pending` |
| `make synth` | synthesis into `build/synth` |
| `make counts` | synthesis at K = 2, 3 and 4 into `runs/cell_counts.csv` |
| `make place` | the layout flow through placement into `build/flow` |
| `make final` | the flow to the routed, filled and merged GDS |
| `make signoff` | rebuilds what is missing, runs the full sign-off and the project's own scripts |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC views and the accumulator loop report in `build/handoff`, each read back |
| `make outline_match` | compares the two grades' abstracts (or, with `OUTLINE_VIEW=def`, final layouts): die and every pin |

A rebuild from a clean checkout takes about 50 minutes for one grade with
`make signoff`, about 23 of them in the sign-off command, and needs about 25 GB
of memory at its peak. Both grades side by side took 58 minutes in the release
runs. `make handoff` then takes about 8 minutes, and `make ci` about 11 for
both grades. `build/` may be a link to a larger disk. Runs and their records are in `runs/`.
