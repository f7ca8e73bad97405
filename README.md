# Ballarat-DPD

Ballarat-DPD is an adaptive DAC distortion canceller for one RF port of a cable
headend transmitter. It adds K = 4 third-order basis terms, each weighted by an
adapted complex coefficient, to the live input at one complex sample per cycle of
a 1.125 GHz clock, and adapts the coefficients from the observed DAC output. It
is hardened as one flat ASAP7 macro with seven 256x64 SRAMs, and the chip places
four copies, one per DAC port. This is release 1.2 (see the
[release notes](doc/release-notes.rst)).

![Placement of the block, 195.6 by 123.7 um, with its SRAMs and pin groups](runs/ballarat_dpd.png)

## Targets and results

The figures come from `make signoff` in a clean checkout of commit 9ddc2f8,
with `lock`, `goals` and `record` judged, followed by
`signoff run signoff/ballarat_dpd.toml --release` and `make handoff` on the
same build ([record](runs/2026-12-20-release-1.2.rst)). The block is one flat
level, so its sign-off timing is its flat timing. The test mode covers the
shift and the capture of full scan.

| Target | Specification | Measured |
|---|---|---|
| DSP clock, setup | 0.889 ns at SS, 5% OCV, 27 ps uncertainty | +24.0 ps worst slack at SS, inside a correlator's partial products (`g_corr[2].u_correlator.term_q[7]` to `iq_high[14]`) |
| Hold | met at FF, 8 ps uncertainty | +13.4 ps at FF, the worst anywhere in the block (a scan hop into `u_cdc.lags[13]`); at least +23.7 ps at the scan inputs (read-back of the shipped views) |
| Ring clock | 4.0 ns, asynchronous | met in the same runs |
| Test mode, shift and capture | 100 MHz on 8 chains, both clocks in phase | +4.38 ns setup at SS (`scan_en` to a clock gate), +13.4 ps hold at FF; receivers between the clocks +15.0 ps hold at FF with no exception; lockup latch +31.9 ps hold in |
| Port budgets | west 400 ps, south 445 ps, east 578 ps, ring 1.6 ns | met; +66.3 ps at the east outputs at SS (`y_out_data[9]`) |
| Skew at the port registers | within 30 ps of the mean arrival | 4.9 ps (clk at FF) in the functional mode, 8.6 ps in the test mode, where every register is a port register |
| Latency, x_in to y_out | at most 10 cycles, fixed | 8 cycles in every bench run, at K = 2, 3 and 4 |
| Throughput | 1 sample per cycle for any K from 2 to 4 | 1.0 (test=workload) at K = 2, 3 and 4 |
| Cells | about 53,000 | 50,225 at synthesis, 55,377 after layout |
| Outline | near 1.6:1, 54%, fixed at RTL freeze | die 195.642 by 123.660 um, core 193.5 by 121.5 um (1.59:1), 55.6% routed |
| Signal layers | M1 to M7 | M2 to M7 used, nothing above M7 |
| Static IR drop | within 2.5% per rail, 4 mW per SRAM | 0.52% (VDD), 0.50% (VSS) at 73.9 mW (estimate), leaving about 2.0 points for the chip's grid |
| SLVT share | at most 35% of cells | 10.8% |
| Accumulator loops | closed, no exception | +125.4 ps setup at SS, +41.5 ps hold at FF, 320 of 320 endpoints, no exception, 4.0% SLVT ([report](runs/ballarat_dpd_accumulator_loops.txt)) |
| Timing exceptions | none inside one clock, a reason for each | 11 over 934 endpoints, listed in the specification, section Timing exceptions; the one multicycle path, from `scan_en` to `scan_out`, is asserted by the scan shift test |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts |

The worst setup paths carry about 800 ps of data, through a correlator's
partial products, the correction filter's products or a basis term's product
behind the lag registers. Their launch clock arrives 38 to 46 ps after their
capture clock with the 5% derates, and the timer credits part of that back
on the shared part of the tree, so the data paths set the clock. The record lists the five worst. The
skew at the port registers is the largest distance of a port register's clock
arrival from the mean arrival over every register of its clock, as the
sign-off measures it, and the port budgets count from the register nearest
that mean.

The sign-off command gave SIGNOFF PASS on that layout with 29 checks passed,
`lock`, `goals` and `record` among them, and `frozen`, `antenna`, `rebuilt`,
`levels` and `faults` not applicable (nothing is frozen, listed or planted, and
ASAP7 has no antenna rules). The run with `--release` gave SIGNOFF PASS as well.
The project's own scripts passed in the same `make signoff`: scan shift
through every chain in phase and with `clk` 400 ps late, with a pause at
`scan_en` low, the four-state reset test, two blocks in series on the ring,
the probe of the first transfer after each reset, the correlator's limits, Vt
share, port clocks, accumulator loops, scan timing, worst paths, latency and
throughput, and the outline. Nothing of this grade is open in `tb/pending`. `make handoff`
built every view from the sign-off's own parasitics, after checking that the
sign-off passed on the same layout and constraints, and read each back with
the sign-off's figures.

## Speed grades

The 1.125 GHz grade above is the released one, and `make signoff` with no
argument builds and signs it off. A 1.25 GHz grade (`clk` at 800 ps, the same
function, outline, pins and SRAMs) has its own configuration
(`signoff/ballarat_dpd_1250.toml`) and builds with `make GRADE=1250` into
`build/grade1250`. Its first layout met timing at 800 ps with the released
RTL: setup +18.2 ps at SS and hold +12.0 ps at FF in both modes, 59,030 cells,
17.5% SLVT, 84.4 mW (estimate) and 0.58% drop
([record](runs/2026-12-20-grade-1250.rst)). It is not signed off: the
testbench's command phase check cannot pass with `clk` at exactly a fifth of
the 4.000 ns ring clock, and its utilization after routing is 57.30% against
its 55 +- 2 points. Both stand in `tb/pending`.

## What is closed and what is open

Closed: every target of the specification above, at SS and FF, in the
functional and the test mode; the hand-off views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF at SS and FF, constraints of both modes), the
accumulator loop report and the scan timing report.

Open, and stated in the documents:

- Power, drop and SRAM timing are estimates. The kit's SRAM has a typical view
  only, so its timing serves every corner with a 10% derate, and the
  specification's 4 mW is added to each SRAM's Liberty power.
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
  wires, so the read-back at FF differs from the sign-off by 0.8 ps of setup
  at two endpoints, which `flow/handoff_differences.tsv` lists with their
  cause (integration notes, section Clocks and port budgets).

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

A rebuild from a clean checkout takes about 40 minutes with `make signoff`, 15
of them in the sign-off command, and needs about 25 GB of memory at its peak.
`make handoff` then takes about 8 minutes, and `make ci` about 9. `build/` may
be a link to a larger disk. Runs and their records are in `runs/`.
