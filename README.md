# Ballarat-DPD

Ballarat-DPD is an adaptive DAC distortion canceller for one RF port of a cable
headend transmitter. It adds K = 4 third-order basis terms, each weighted by an
adapted complex coefficient, to the live input at one complex sample per cycle of
a 1.125 GHz clock, and adapts the coefficients from the observed DAC output. It
is hardened as one flat ASAP7 macro with seven 256x64 SRAMs, and the chip places
four copies, one per DAC port.

![Placed layout](runs/2026-12-19-place-k4.png)

## Targets and results

Figures come from commit 8a3d236 unless a row says otherwise; each names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock | 0.889 ns at SS, 5% OCV | +27.4 ps setup at placement (estimated wires) | [first placement](runs/2026-12-19-place-k4.rst) |
| Latency, x_in to y_out | at most 10 cycles, fixed | 8 cycles in every bench run | `make ci`, bench |
| Throughput | 1 sample per cycle | 1.0000 | bench, test=workload |
| Cells | about 53,000 | 50,584 at synthesis | [trial synthesis](runs/2026-12-19-trial-synthesis.rst) |
| Outline | near 1.6:1, 54% | 193.5 x 121.5 um (1.59:1), 54.9% after placement | first placement |
| SLVT share | at most 35% of cells | 13.4% after placement | first placement |
| Accumulator loops | closed without exceptions | +124.3 ps setup at placement | first placement |
| Hold, IR drop, DRC, LVS, routing | sign-off | not yet run | |

The block is not signed off. What is open is listed in `signoff/pending` with its
figure.

## Using it

The interface is in `doc/interface.rst`, the specification with its floorplan and
clocking in `doc/specification.rst`, and the review of the plan in
`doc/design_review.rst`.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the
tools named in `tools/README.rst`, where every tool-specific file lives.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through placement, floorplan check, equivalence, early sign-off |
| `make synth` | synthesis into `build/synth` |
| `make place` | the layout flow through placement into `build/flow` |
| `make final` | the flow to the routed, filled GDS |
| `make signoff` | rebuilds everything and runs the full sign-off |

`build/` may be a link to a larger disk. Runs and their records are in `runs/`.
