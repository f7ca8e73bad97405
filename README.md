# Ballarat-DPD

Ballarat-DPD is an adaptive DAC distortion canceller for one RF port of a cable
headend transmitter. It adds K = 4 third-order basis terms, each weighted by an
adapted complex coefficient, to the live input at one complex sample per cycle of
its DSP clock, and adapts the coefficients from the observed DAC output. It
is hardened as one flat ASAP7 macro with seven 256x64 SRAMs, and the chip places
four copies, one per DAC port. It comes in two speed grades with the same RTL,
ports, pins, SRAMs and outline: 1.125 GHz (`clk` at 889 ps) and 1.25 GHz (`clk`
at 800 ps). Release 1.4 (commit 4f750c5) is signed off in the 1.125 GHz
grade. The 1.25 GHz grade passes the sign-off command but is not signed off at
every target, because its utilization after routing (56.56%) is a listed miss
after three attempts. Release 1.5 adds ECO 1, the saturation status (`SATURATION` at 0x0E, `ID`
version 2), to the 1.125 GHz grade's layout as an all-layer functional ECO,
also signed off (see the [release notes](doc/release-notes.rst)). The
derivative K3 (`ballarat_dpd_k3`) is the block at K = 3 with ECO 1's
saturation status and six SRAMs in an outline of its own, with spare cells
for later fixes in metal only. Release 1.6 (commit c47eacc) releases every
level from that one commit: both grades, byte for byte as release 1.4 gave
them, ECO 1 with its output samplers beside their drivers, and the
derivative, each with SIGNOFF PASS with and without `--release`
([record](runs/2026-12-21-release-1.6.rst)). In release 1.6 every level
but the 1.25 GHz grade is signed off. The derivative's layout has since been
renewed with every port register fixed at its own edge, and that layout is
now its released database ([record](runs/2026-12-21-k3-port-band.rst)).
ECO 2 adds a clip hold to that layout in metal only, from the derivative's
spare cells. Once firmware sets `FREEZE` [1], a clipped output sample stops
the coefficient updates until firmware commits or loads, and `ID` reads
version 3 (0xBA11_0303). The macro keeps the name `ballarat_dpd_k3` with the
derivative's size, pins and pin order. A ring reset used to lose the
saturation events that an earlier readback had reported and firmware had not
cleared. ECO 1's patch now keeps a store that the first readback after a
ring reset reports again, and ECO 1, the derivative and ECO 2 were laid out
again with it and signed off ([record](runs/2026-12-22-saturation-store.rst)).
Release 1.7, which is to release every level from one commit, has not run
yet.

![Placement of the 1.125 GHz grade, 195.6 by 123.7 um, with its SRAMs and pin groups](runs/ballarat_dpd.png)

## Levels

Each level is built by `make` from the frozen sources, and its final DEF is
pinned by its sha256 in `flow/released_defs.tsv` once it is released. The
superseded layouts of ECO 1 and the derivative, from before the saturation
store, and ECO 2's layout on the renewed derivative are built by the sources
and scripts of commit b18d644, which no later build or CI runs.

| Level | Macro | Contents | Built by, into | Released database |
|---|---|---|---|---|
| `ballarat_dpd` | `ballarat_dpd` | the block at K = 4, 1.125 GHz grade | `make`, `build` | release 1.4 (commit 4f750c5) |
| `ballarat_dpd_1250` | `ballarat_dpd` | the same RTL, pins and outline, 1.25 GHz grade | `make GRADE=1250`, `build/grade1250` | release 1.4 (commit 4f750c5) |
| `ballarat_dpd_eco1` | `ballarat_dpd` | ECO 1, the saturation status (`ID` version 2) with the store after ring resets, on the 1.125 GHz grade in all layers | `make eco1`, `build/eco1` | layout with the saturation store (built at commit 486d4cf); release 1.6's is superseded |
| `ballarat_dpd_k3` | `ballarat_dpd_k3` | derivative K3: K = 3 with ECO 1's status, six SRAMs and spare cells, with its port registers at their edges | `make LEVEL=ballarat_dpd_k3`, `build/k3` | layout with the saturation store (built at commit 486d4cf); the renewed layout's (74ca68e) and release 1.6's are superseded |
| `ballarat_dpd_k3_eco2` | `ballarat_dpd_k3` | ECO 2, the clip hold (`ID` version 3), on the derivative in metal only | `make eco2`, `build/k3_eco2` | none yet |

## Targets and results

The figures come from the release runs of commit 4f750c5: `make signoff
SIGNOFF_ARGS="--record -j 7"` and `make GRADE=1250 signoff SIGNOFF_ARGS="--record -j 7"`,
side by side in one clean checkout, then `signoff run ... --release` and
`make handoff` for each grade ([record](runs/2026-12-21-release-1.4.rst)).
Their report lines are quoted in
[runs/2026-12-21-release-1.4-lines.txt](runs/2026-12-21-release-1.4-lines.txt) and
[runs/2026-12-21-release-1.4-lines-1250.txt](runs/2026-12-21-release-1.4-lines-1250.txt).
Release 1.6 ran both grades again from a clean checkout of commit c47eacc:
their final DEFs are release 1.4's byte for byte, every figure below came out
the same, and both gave SIGNOFF PASS with and without `--release`
([record](runs/2026-12-21-release-1.6.rst), lines in
[runs/2026-12-21-release-1.6-lines.txt](runs/2026-12-21-release-1.6-lines.txt) and
[runs/2026-12-21-release-1.6-lines-1250.txt](runs/2026-12-21-release-1.6-lines-1250.txt)).
The block is one flat level, so its sign-off timing is its flat timing. The
test mode covers the shift and the capture of full scan at 10 ns in both
grades.

| Target | Specification | 1.125 GHz grade | 1.25 GHz grade |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks passed, and PASS with `--release` (29) | PASS, 28 checks passed, and PASS with `--release` (29) |
| DSP clock, setup | 889 or 800 ps at SS, 5% OCV, 27 ps uncertainty | +26.9 ps at SS, a basis term's product behind the lag registers (`u_cdc.lags[12]` to `u_basis.g_term[3].part_q[1][23]`) | +21.8 ps at SS, the same class (`u_cdc.lags[9]` to `u_basis.g_term[2].part_i[0][27]`) |
| Hold | met at FF, 8 ps uncertainty | +12.7 ps at FF in the functional and the test mode (a scan shift path) | +12.7 ps at FF in the functional and the test mode (a scan shift path) |
| Ring clock | 4.0 ns, asynchronous | met; the testbench runs it asynchronous to `clk` | met, and the testbench judges its crossings at 8 of 8 phases |
| Test mode, shift and capture | 100 MHz on 8 chains, the two clock pins within 20 ps of each other | +4.02 ns setup at SS (`scan_en` to a scan cell), hold as above; receivers between the clocks +16.2 ps at FF beyond the 20 ps budget | +3.88 ns setup at SS, hold as above; receivers +16.4 ps at FF beyond the budget |
| Port budgets | west, south, east 45%, 50%, 65% of the period; ring 1.6 ns | met; east outputs +80.8 ps at SS (`y_out_data[9]`) | met; east outputs +77.4 ps at SS (`y_out_data[8]`) |
| Skew at the port registers | within 30 ps of the mean arrival | 4.9 ps functional (`clk`, SS), 7.2 ps test | 6.0 ps functional (`clk`, SS), 6.6 ps test |
| Latency, x_in to y_out | at most 10 cycles, fixed | 8 cycles in every bench run, K = 2, 3 and 4 | 8 cycles in every bench run, K = 2, 3 and 4 |
| Throughput | 1 sample per cycle for any K from 2 to 4 | 1.0 at K = 2, 3 and 4 | 1.0 at K = 2, 3 and 4 |
| Cells | about 53,000 (at most 106,000) | 50,225 at synthesis, 53,973 after layout | 53,274 at synthesis, 57,023 after layout |
| Outline | near 1.6:1 at 54% utilization, fixed at RTL freeze; held to 54 +- 2 points | die 195.642 by 123.660 um, core 1.59:1, 54.62% placed, 55.13% routed | the same die and pins, 55.72% placed, 56.56% routed, over the band (listed) |
| Signal layers | M1 to M7 | nothing above M7 | nothing above M7 |
| Static IR drop | within 2.5% per rail | 0.52% VDD, 0.61% VSS at 73.8 mW (estimate) | 0.69% VDD, 0.61% VSS at 84.0 mW (estimate) |
| SLVT share | at most 35% of cells | 11.18% | 18.86% |
| Accumulator loops | closed, no exception | +128.4 ps setup at SS, +42.5 ps hold at FF, 320 of 320 | +117.5 ps setup at SS, +47.8 ps hold at FF, 320 of 320 |
| Timing exceptions | none inside one clock, a reason for each | 11 over 934 endpoints | 11 over 934 endpoints |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts | 0 violations, 0 opens, 0 shorts |
| Bench, RTL and netlists | bit-exact against the model | every run passed | every run passed |

The skew at the port registers is the largest distance of a port register's
clock arrival from the mean arrival over every register of its clock, as the
sign-off measures it, and the port budgets count from the register nearest
that mean. The receivers between the clocks are timed with the chip's 20 ps
between the two test clock pins added to their uncertainty, both ways, so
their slack is the margin that remains beyond that budget.

In both grades the output register stands with the correction filter,
120.85 to 142.40 um (1.125 GHz) and 37.42 to 90.77 um (1.25 GHz) from the
east core edge, so the east outputs' slack is what remains after that wire.
In the 1.125 GHz grade the worst east path runs from the register through
four buffers and inverters over 113.9 um to its pin, and the worst path into
the output register has +65.8 ps (port path report on the release 1.4
layout, specification, section Floorplan, Port registers). The block's
layouts stay so, because ECO 1 and the chip build on them.

Both grades pass the sign-off command, but only the 1.125 GHz grade is signed
off at every target. The 1.25 GHz grade is not, because its utilization after
routing, 56.56%, is over the specification's 54 +- 2 points after three
attempts ([record](runs/2026-12-20-area-1250.rst)). The cause is that
synthesis at 800 ps gives about 300 um2 more logic than at 889 ps, so that
grade's scan-swapped netlist already fills 54.91% of the core that both grades
share before the clock trees, repair and hold buffers add theirs. The sign-off
command does not judge that target, so it stands in `tb/pending` as a project
row with the exact line that the outline report gives, which `make
report_outline` holds it to.

The project's own scripts passed in both grades' `make signoff`: scan shift
through every chain in phase and with `clk` 400 ps late, the four-state reset
test, two blocks in series on the ring, the first transfer after each reset,
the correlator's limits, the bench at K = 2, 3 and 4, Vt share, port clocks,
accumulator loops, scan timing with the uncertainty between the test clocks,
worst paths, latency and throughput, the floorplan check and the outline (the
1.25 GHz grade's utilization line held to its row). Both hand-offs passed
their read-back.

## ECO 1 (release 1.5, renewed in release 1.6, laid out again with the saturation store)

`make eco1_signoff` built ECO 1 from a clean checkout of commit 96aa3e5 on
release 1.4's routed database, which `make` rebuilds from the released
sources, and signed it off: SIGNOFF PASS with 29 checks passed, and with
`--release` 30, `frozen` and the ECO's own goals included
([record](runs/2026-12-21-release-1.5-eco1.rst), lines in
[runs/2026-12-21-release-1.5-eco1-lines.txt](runs/2026-12-21-release-1.5-eco1-lines.txt)).
The patch of the RTL, model and testbench is `eco/saturation.patch`, which
make applies to a copy under `build/eco1`.

The ECO stage now places each new register that samples start nets at their
drivers, and keeps new registers off the clock leaves of the output port
registers. Release 1.6 signed that layout off from a clean checkout of commit
c47eacc: SIGNOFF PASS with 30 checks passed, the seven saturation faults
included, and with `--release` 31; every project script passed, and `make
eco1_handoff` passed ([record](runs/2026-12-21-release-1.6.rst), lines in
[runs/2026-12-21-release-1.6-lines-eco1.txt](runs/2026-12-21-release-1.6-lines-eco1.txt),
[samplers](runs/2026-12-21-eco1-samplers.rst)).

| Target | Goal or specification | Release 1.5 | Release 1.6 |
|---|---|---|---|
| Cells added | at most 140, then 135, from the trial rounds | 127 | 124 |
| Cells removed, resized, moved | none | none | none |
| Nets rerouted | at most 300, then 310, from the trial rounds | 275 | 285 |
| Ports, pins, pin order, outline, placement | unchanged | unchanged (`frozen`) | unchanged (`frozen`) |
| DSP clock, setup | 889 ps at SS | +26.9 ps, as release 1.4 | +26.9 ps |
| Hold | met at FF | +12.7 ps in both modes | +12.7 ps in both modes |
| East outputs | 65% of the period | +80.4 ps at SS (+80.8 in release 1.4) | +80.3 ps at SS |
| Output samplers from their drivers | beside them | up to 20.0 um | 0.3 to 2.2 um |
| Load on the five sampled nets | one flip-flop input each | two nets with a flip-flop input, three with a gate input | the same |
| Cells, utilization, SLVT | 54 +- 2 points, at most 35% SLVT | 54,100 cells, 55.21% routed, 11.16% | 55.21% routed |
| Bench | bit-exact, K = 2, 3 and 4 | every run passed, with the saturation test | every run passed, faults 7 of 7 |

Two output samplers (`clipped_above[1:0]`) take their select net alone.
The other three read theirs through gates that the patch's synthesis made:
`clipped_below[0]` an AO21 and an inverter over three start nets, and
`clipped_below[1]` and `clipped_valid` an inverter each, because the start
holds only the complement of those selects and of `sum_valid`. Those start
nets gained a gate input rather than a flip-flop input, and the east outputs
went from +80.8 to +80.3 ps. The patch stays as it is. An inverter input
(INVx1 `A`, 0.599 fF at SS, LVT) loads a net about as much as a flip-flop's
data pin (SDFHx1 `D`, 0.533 fF), so a sampler on the complement net would
take only 0.066 fF off each of two sampled nets, and `clipped_below[0]`, an
AO21 of three nets, has no single start net or complement to take. The
0.5 ps moved with the mean clock arrival from which the port budgets count,
not with the load of the sampled nets
([samplers](runs/2026-12-21-eco1-samplers.rst), section Before and after).
The samplers and the stage therefore stay as they are.

A ring reset used to lose the events that an earlier readback's fill had put
into `SATURATION` and firmware had not cleared. `eco/saturation.patch` now
keeps a store of every readback's copy in the DSP domain, which the first
readback after a ring reset reports again (specification, section Saturation
status, Resets). ECO 1 was laid out again with that patch by the same stage
on the same database: `make eco1` at commit 486d4cf, final DEF sha256
177a46757cd939a5, now ECO 1's released row in `flow/released_defs.tsv`, with
release 1.6's kept as superseded. `make eco1_signoff SIGNOFF_ARGS="--record
-j 7"` at commit 4bb3756 gave SIGNOFF PASS with 30 checks passed and 8 of 8
faults caught, and every project script passed; `--release` then gave
SIGNOFF PASS with 31, and `make eco1_handoff` passed its gate and read-back
([record](runs/2026-12-22-saturation-store.rst)).

| Figure | Goal or specification | Release 1.6 | Saturation store |
|---|---|---|---|
| Cells added | at most 169, from this layout (135 from the first patch's trial) | 124 | 155 (34 flip-flops, 75 gates, 21 read multiplexer gates, 25 hold buffers) |
| Nets rerouted | at most 380, from this layout (310 before) | 285 | 348 |
| DSP clock, setup | 889 ps at SS | +26.9 ps | +26.9 ps |
| East outputs | 65% of the period | +80.3 ps at SS | +80.5 ps at SS |
| Hold | met at FF | +12.7 ps in both modes | +12.7 ps in both modes |
| Faults | every one caught | 7 of 7 | 8 of 8 |

The new patch adds five flip-flops and seven gates, and the repair added
25 hold buffers where the first patch's layout needed 6, 18 of them on one
coefficient load path that was 0.4 ps short of the 12 ps margin in the test
mode. The targets of the first patch's trial round could not hold, so they
were set again from this layout with the same margin of about 9%; no trial
round came before it.

The project's scripts passed on the ECO layout and its patched sources, and
its hand-off passed the same gate and read-back in release 1.5. The ECO's
configuration lists seven faults of the saturation status (`tests/cases/faults`),
each one line of `eco/saturation.patch` changed, and the bench stops every
one. The 1.25 GHz grade stays at release 1.4, without the flags.

## Derivative K3

The derivative is a level of its own, `ballarat_dpd_k3`, whose top module
and views carry that name. `make LEVEL=ballarat_dpd_k3` builds it into
`build/k3` from a copy of the released sources with `eco/saturation.patch`
applied and K set to 3 (`make k3_source`). Its outline was derived from its
first synthesis by the block's rule and is fixed from then on
(specification, section Outline of derivative K3). Release 1.6 built and
signed it off from a clean checkout of commit c47eacc, inside `make signoff
SIGNOFF_ARGS="--record -j 7"`: SIGNOFF PASS with 29 checks passed, and every
project script passed. On the same layout `--release` gave SIGNOFF PASS with
30, and `make LEVEL=ballarat_dpd_k3 handoff` shipped every view as
`ballarat_dpd_k3` and read it back within 0.5 ps of the sign-off
([release record](runs/2026-12-21-release-1.6.rst), lines in
[runs/2026-12-21-release-1.6-lines-k3.txt](runs/2026-12-21-release-1.6-lines-k3.txt);
[derivative record](runs/2026-12-21-k3-signoff.rst) with the table against
ECO 1, whose layout the release run made again byte for byte).

| Target | Specification | Derivative K3, release 1.6 |
|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks passed, the seven saturation faults included, and PASS with `--release` (30) |
| DSP clock, setup | 889 ps at SS, 5% OCV, 27 ps uncertainty | +27.4 ps at SS, a correlator's product (`g_corr[1].u_correlator.term_q[9]` to `qq_high[14]`) |
| Hold | met at FF | +12.7 ps at FF in the functional and the test mode |
| Test mode | 100 MHz on 8 chains, clock pins within 20 ps | +4.05 ns setup at SS; receivers between the clocks +15.0 ps at FF beyond the budget |
| Port budgets and skew | as the block | east outputs +98.3 ps at SS; skew at the port registers 3.6 ps (`clk`, SS) |
| Latency, throughput | at most 10 cycles, fixed; 1 sample per cycle | 8 cycles in every run; 1.0 |
| Cells | about 42,000 (at most 84,000) | 40,606 at synthesis, 44,052 after layout with 368 spare cells |
| Outline | near 1.6:1 at 54%, 54 +- 2 points | die 178.47 by 113.40 um (20,238 um2), core 1.585:1, 54.64% placed, 55.35% routed |
| Spare cells | `clk` groups within about 20 um of every point; a ring group of at least 5 flip-flops and about 21 gates | 24 `clk` groups of 12 LVT cells and 2 ties, every point within 18.87 um; one RVT ring group of 6 flip-flops and 21 gates at `u_ring`; none in a chain |
| Static IR drop | within 2.5% per rail | 0.50% VDD, 0.46% VSS at 61.6 mW (estimate) |
| SLVT share | at most 35% | 13.19% |
| Accumulator loops | closed, no exception | 240 of 240 |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts |

After release 1.6 the derivative's layout was renewed so that its port
registers stand at their edges, with the wire of the correction sum inside
the DSP clock's period rather than inside the east budget.
`flow/port_band.tcl` finds each data port's register by query and fixes it
at the free site nearest its pin, within 5.0 um of its own core edge, before
global placement, and `make check_floorplan` holds every port register
within that band (specification, section Floorplan, Port registers).
Outline, pins, SRAM places, spare grid and RTL are those of release 1.6.
`make LEVEL=ballarat_dpd_k3 signoff` at commit 74ca68e gave SIGNOFF PASS
with 30 checks passed, the derivative's outline now among its locked goals
(`goals` 5 of 5, die 20,238 um2). The final DEF of that run (sha256
ee24228420afa6a1) is the derivative's released database in
`flow/released_defs.tsv` ([record](runs/2026-12-21-k3-port-band.rst)), and
release 1.6's layout stays there as a superseded row.

| Figure | Derivative K3, release 1.6 | Renewed layout |
|---|---|---|
| Port registers from their own core edge | east 43.52 to 97.85 um, the other edges up to 32.13 um | 0.00 to 0.81 um at every edge |
| East outputs, setup at SS | +98.3 ps | +166.9 ps, 0.7 um from pin to pin |
| Worst path into the output register, setup at SS | not reported | +64.0 ps, 138.7 um from pin to pin |
| DSP clock, setup at SS | +27.4 ps | +23.5 ps |
| Hold at FF | +12.7 ps | +12.8 ps |
| Skew at the port registers (`clk`, SS) | 3.6 ps | 6.9 ps |
| Utilization after routing | 55.35% | 55.38% |

The skew is the sign-off's, from the mean arrival over every `clk`
register, and its clocks check passed at every corner in both layouts. The
project's port clock report on the renewed layout gives 4.2 ps (`clk`) and
2.6 ps (`ring_clk`) at SS from the earliest to the latest port register.

The saturation store after ring resets (section ECO 1) changed the
derivative's RTL, so its flow laid it out again from synthesis at commit
486d4cf, with the same scripts, port band, outline, pins, SRAM places and
spare grid. Its final DEF (sha256 5865600d39411e68) is now the derivative's
released row, and the renewed layout's is kept as superseded. `make
LEVEL=ballarat_dpd_k3 signoff SIGNOFF_ARGS="--record -j 7"` at commit
4bb3756 gave SIGNOFF PASS with 29 checks passed and 8 of 8 faults caught,
and every project script passed; `--release` then gave SIGNOFF PASS with
30, and `make LEVEL=ballarat_dpd_k3 handoff` passed its gate and read-back
([record](runs/2026-12-22-saturation-store.rst)).

| Figure | Renewed layout | Saturation store |
|---|---|---|
| DSP clock, setup at SS | +23.5 ps | +25.5 ps |
| East outputs, setup at SS | +166.9 ps | +175.2 ps |
| Hold at FF | +12.8 ps | +12.7 ps |
| Skew at the port registers (`clk`, SS) | 6.9 ps | 2.0 ps |
| Cells at synthesis | 40,606 | 40,504 |
| Static IR drop, VDD and VSS | 0.52%, 0.52% | 0.71%, 0.51% |
| Power (estimate) | 61.70 mW | 61.33 mW |

## ECO 2 (clip hold, metal only)

ECO 2 is the renewed derivative with `eco/clip_hold.patch` applied after
ECO 1's patch (specification and interface, sections Clip hold). Firmware
arms it by setting `FREEZE` [1] with its usual commit. While it is armed, a
clipped valid output sample stops the coefficient updates until the next
commit or coefficient load, by which firmware lowers the step or restores
the coefficients. A readback does not end the hold, and a commit that
clears `FREEZE` [1] ends it for good. `ID` reads 0xBA11_0303, and version 2
firmware, which never sets bit [1], sees no change.

The derivative's base layers are treated as fixed, as after a tape-out.
`make eco2` rebuilds the derivative's final database, checks its DEF by
level, which gave `check_release_def: ... ballarat_dpd_k3.def has sha256
5865600d39411e68..., equal to level ballarat_dpd_k3`, and then connects 23
of its spare cells where they stand. This is the stage on the derivative
laid out again with the saturation store (section Derivative K3); the stage
on the renewed layout, with 22 spares and 73 nets rerouted, runs at commit
b18d644.

| Side | Spare cells | Function |
|---|---|---|
| ring | 1 flip-flop and 10 gates of the ring group by `u_ring` (2 NAND2, 2 NOR2, 4 INV, 1 AOI22, 1 OAI22) | `FREEZE` [1] with its write and read, and `ID` bit [8] |
| DSP | 2 flip-flops and 10 gates of `clk` groups 15, 16, 22 and 23, three of the gates BUFx2 kept for the copy's hold | the DSP-side copy, the held state and the gate on the update's start |

No cell is added, removed, resized or moved. The list of used spares,
`build/k3_eco2/flow/results/asap7/ballarat_dpd_k3/eco2/eco2_used_spares.txt`,
is what the spare check takes. The ring group keeps 5 flip-flops and 11
gates for later fixes. On the new derivative `ring_out_data[8]` has no
inverter before it, so `ID` bit [8] takes its complement from a spare
inverter, as bit [1] does. The three new flip-flops join chains 0, 3 and 4
by metal, which then hold 772 registers against 771 in the others.

The trial round ran the stage on the start database and set the ECO's goals
before any signed-off run ([trial record](runs/2026-12-21-eco2-trial.rst)).
Its figures are those of the stage's own timing on the wires that OpenROAD
extracts, not the sign-off's.

| Figure | Goal or specification | Trial round, renewed derivative | Sign-off, derivative with the saturation store |
|---|---|---|---|
| Cells added, removed, resized, moved | none | none | none |
| Nets rerouted | at most 80, set from the trial | 73 | 56 |
| Base layers, ports, pins, pin order, outline, clock tree | unchanged (`frozen`) | unchanged | unchanged |
| Chain lengths | within one register | 771 in chains 0 to 6, 770 in chain 7 | 772 in chains 0, 3 and 4, 771 in the others |
| Setup at SS, functional | 889 ps | +23.4 ps (start +23.4 ps), new DSP paths +416.0 ps | +25.5 ps (start +25.5 ps), new paths +353.8 ps |
| Hold at FF, both modes | met at FF, 8 ps uncertainty | +12.7 ps (start +12.8 ps) | +12.7 ps (start +12.7 ps), new paths +17.0 ps |
| DSP-side copy, hold at FF in the test mode | met | -0.3 ps without buffers, +30.1 ps through two spare BUFx2 | at least +17.0 ps (the new paths' worst), through the same two spare BUFx2 |
| Faults | every one caught | 17 of 17 | 18 of 18 |

On the derivative with the saturation store, ECO 2's sign-off ran inside
`make LEVEL=ballarat_dpd_k3 signoff SIGNOFF_ARGS="--record -j 7"` at commit
4bb3756: SIGNOFF PASS with 30 checks passed, `frozen` 6 of 6 and goals 10 of
10 ([record](runs/2026-12-22-saturation-store.rst)). The new paths' figures
in the last column are the stage's own timing, and the layout's are the
sign-off's. On the renewed derivative, the sign-off of
`signoff/ballarat_dpd_k3_eco2.toml` with its `frozen` table and goals, the project's scripts on the sources, the layout netlist
and the layout, and the hand-off are recorded in
[runs/2026-12-21-eco2-signoff.rst](runs/2026-12-21-eco2-signoff.rst). The
sources, bench and faults are recorded in
[runs/2026-12-21-eco2-sources.rst](runs/2026-12-21-eco2-sources.rst): every
bench run passed at K = 3, the bench stops all 17 faults (ECO 1's seven and
ten of the clip hold), and the synthesized netlist is equivalent to its RTL.

## What is closed and what is open

| Level | Figures from | Closed | Open |
|---|---|---|---|
| 1.125 GHz grade | release 1.4, commit 4f750c5, whose final DEF release 1.6 rebuilt byte for byte at commit c47eacc | signed off: every target at SS and FF in both modes, SIGNOFF PASS with and without `--release`, the hand-off | the output register stands with the correction filter (east outputs +80.8 ps at SS) |
| 1.25 GHz grade | release 1.4, commit 4f750c5, rebuilt the same way at c47eacc | passes the sign-off command, with SIGNOFF PASS with and without `--release`, and every target but one; the hand-off | not signed off at every target: its utilization after routing, 56.56%, is a listed miss in `tb/pending` |
| ECO 1 | the layout with the saturation store: `make eco1` at commit 486d4cf, its sign-off with `--record` at 4bb3756, then `--release` and the hand-off | signed off: SIGNOFF PASS with 30 checks passed and 31 with `--release`, faults 8 of 8, every project script, the hand-off | three samplers read their select through gates; its goals were set from its own layout, with no trial round before it; CI's early run of its netlist has a tool row |
| Derivative K3 | the layout with the saturation store: `make LEVEL=ballarat_dpd_k3 final` at commit 486d4cf, its sign-off with `--record` at 4bb3756, then `--release` and the hand-off | signed off: SIGNOFF PASS with 29 checks passed, and with `--release`, faults 8 of 8, every project script, the hand-off | no run with the other levels from one commit |
| ECO 2 | the stage on the derivative with the saturation store, `make eco2` at commit 4bb3756, and its sign-off with `--record` inside the derivative's | SIGNOFF PASS with 30 checks passed, `frozen` 6 of 6, 56 nets rerouted against the goal of 80, faults 18 of 18, every project script ([record](runs/2026-12-22-saturation-store.rst)) | no `--release` run, no pinned DEF and no hand-off yet; CI's early run of its netlist has a tool row |

Every released level's final DEF is pinned by its sha256 in
`flow/released_defs.tsv`, and `make check_release_def` proves it before
every sign-off of a level, before an ECO starts and before a hand-off writes
a view. Release 1.6 (commit c47eacc) passed the sign-off command at every
level that it held from one clean checkout, each with SIGNOFF PASS with and
without `--release`, every project script passing and its hand-off passing
its gate and read-back ([record](runs/2026-12-21-release-1.6.rst)). With the
saturation store after ring resets, ECO 1 and the derivative were laid out
again, signed off with and without `--release` and handed off, and ECO 2 was
built again on the new derivative and signed off
([record](runs/2026-12-22-saturation-store.rst)). A level
is called signed off only when `tb/pending` lists nothing for its sign-off,
and the hand-off's status file names the level's rows and says so. Release
1.7, which is to build and sign off every level, ECO 2 included, from one
commit, has not run yet.

Open, and stated in the documents:

- The 1.25 GHz grade's utilization after routing, 56.56%, is its one listed
  miss, so that grade passes the sign-off command but is not signed off at
  every target.
- The block's output register stands with the correction filter, over
  120 um from the `y_out` pins in the 1.125 GHz grade, and the block's
  released layouts keep it there because ECO 1 and the chip build on them.
  Its east outputs keep +80.8 ps at SS (+80.3 ps in ECO 1), and any top-level
  change of route, load or drop on that path comes out of that margin.
- No release run covers ECO 1 and the derivative with the saturation store
  together with the other levels from one commit; release 1.7 is to do so.
  The renewed derivative's `ring_clk` timing model's minimum period at SS
  rose from 879.3 to 915.3 ps against release 1.6, far inside the 4 ns
  period, for a reason not traced
  ([record](runs/2026-12-21-k3-port-band.rst)).
- ECO 1's goals with the saturation store (at most 169 cells added and 380
  nets rerouted) were set from the layout that meets them, because the
  first patch's goals could not hold; no trial round came before it. Of its
  25 hold buffers, 18 mend one coefficient load path that was 0.4 ps short
  of the 12 ps margin in the test mode.
- ECO 2's early sign-off in CI runs on its synthesized netlist, which has no
  scan chains, so the test mode's two multicycle exceptions from `scan_en` to
  `scan_out` match no path there. That item stands in `tb/pending` as a tool
  row ([record](runs/2026-12-21-eco2-sources.rst)).
- ECO 2 is not released. `flow/released_defs.tsv` has no row for
  `ballarat_dpd_k3_eco2`, and `make eco2_handoff` checks the final DEF by
  level before it writes a view, so as the rules stand its hand-off stops
  there until a release pins that row.
- The equivalence rule decides no routed netlist of the derivative. On
  ECO 2's layout netlist `make eco2_layout_equivalence` ends NOT-EQUIVALENT
  at the clock pin of a capture SRAM, which the layout drives from a copy of
  the capture clock gate, and the derivative's own final netlist ends the
  same way. The proof of ECO 2's netlist rests on `make eco2_compare`, which
  proves every register and endpoint equal to the patched synthesis, and on
  the equivalence of that synthesis with its RTL
  ([trial record](runs/2026-12-21-eco2-trial.rst)).
- The 1.25 GHz grade's hand-off compares its abstract with the 1.125 GHz
  grade's, so `make handoff` must run before `make GRADE=1250 handoff`; run
  the other way round, the latter stops at that comparison.
- The derivative's mutant run has three survivors: a bit of term 1's valid
  flag copy, which only an AND of all three copies uses, the x buffer's SRAM
  enable stuck high, as in the block, and a bit of the accumulator's lower
  limit, which the correlator's own test catches.
  `make align_valid` checks each term's aligned valid flag at the alignment
  unit's outputs and stops a copy with the valid flag's mutant, which no port
  shows (`tests/align_valid`, with its input in `tests/cases/align_valid`).
- Three of ECO 1's output samplers read their select through an inverter or
  AO21 of the patch's synthesis, so their start nets gain a gate input rather
  than one flip-flop input. The patch stays, for the reasons given in section
  ECO 1.
- ECO 1's early sign-off in CI runs on its patched synthesized netlist, in
  which the two `scan_en` to `scan_out` multicycles have no path, since the
  chains are stitched in layout. One row of `tb/pending` covers that early
  run alone.
- The 1.25 GHz grade's utilization after routing, 56.56%, is over 54 +- 2
  points. Synthesis at 800 ps leaves the layout about 256 um2 of the band,
  and the layout's clock trees, setup repair and hold buffers need more. The
  ECO's 12 ps hold margin, now met as the sign-off measures it, added 0.04
  points.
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
- The shipped constraints of the 1.125 GHz grade refer the port budgets to
  another register than the sign-off picks at each corner, up to 1.13 ps
  apart (2.8 ps in ECO 1), and the read-back lists those differences.
- ECO 1's mutant run has a fourth survivor in released logic, mutant 94:
  the correlator's accumulator held out of the DSP reset. A DSP reset also
  sets `freeze`, and only a commit, which clears the accumulators, ends it,
  so the old value never reaches a port. The block's mutant runs set it
  aside after the sign-off's own analysis, which runs out of time on the
  patched copy.
  `make accumulator_reset` binds a check into every correlator of the RTL
  that holds each accumulator at zero from a DSP reset to its first product.
  It passes every testbench run of both grades and of ECO 1, and stops a
  copy with mutant 94's change at the first mid-traffic reset. The sign-off's
  bench may not reach inside the design, and its mutant runs simulate a
  flattened netlist, so the mutant stays a survivor there
  ([record](runs/2026-12-21-eco1-faults.rst)).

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
the 1.25 GHz grade into `build/grade1250`. With `LEVEL=ballarat_dpd_k3` they
build the derivative K3 (`ballarat_dpd_k3`, K = 3 with ECO 1's saturation
status, in its own outline) into `build/k3`. ECO 2 (clip hold, `ID` version
3) is the derivative with `eco/clip_hold.patch` applied after ECO 1's patch,
built by the `eco2_*` targets into `build/k3_eco2`, its layout in metal on
the derivative's final database. `make ci` covers both
grades, the derivative and ECO 2's sources, `make outline_match` both grades.

| Command | What it does |
|---|---|
| `make ci` | the test command, in three lanes side by side, two with half the cores each (the 1.125 GHz grade and then ECO 1; the 1.25 GHz grade and then the derivative) and ECO 2's with a quarter, each lane's output printed whole when it ends; for each grade: bench, coverage and mutants; synthesis and placement; the floorplan check; equivalence of the placed netlist; the early sign-off; the four-state, scan shift, two-block ring, port reset, accumulator reset, alignment valid flag and correlator simulations; the bench at K = 2, 3 and 4; each step of the sign-off fails with the sign-off's own exit status (SIGNOFF FAIL or ERROR), and the bench at each K passes a failed run only under its row in `tb/pending`, with the exact failing line that the row accepts; then, on ECO 1's patched copy, its bench, coverage and mutants, the accumulator reset check, synthesis and equivalence of its netlist, and the early sign-off of that netlist; then the derivative K3's lock, design description, bench, coverage, mutants, accumulator reset check, alignment valid flags and bench figures on its patched copy at K = 3 (`make ci_k3_bench`), and its flow through placement with the floorplan check, equivalence of its placed netlist and the early sign-off (`make ci_k3_flow`); and in ECO 2's lane its lock, design description, bench, coverage and mutants, the accumulator reset check, synthesis, equivalence of its netlist and the early sign-off of that netlist (`make ci_eco2`) |
| `make synth` | synthesis into `build/synth` |
| `make counts` | synthesis at K = 2, 3 and 4 into `runs/cell_counts.csv` |
| `make place` | the layout flow through placement into `build/flow` |
| `make final` | the flow to the routed, filled and merged GDS |
| `make signoff` | rebuilds what is missing, compares each level's final DEF with its released one (`make check_release_def`), runs the full sign-off (its output in `build/signoff/full.log`) and the project's own scripts, the floorplan check and the bench at K = 2, 3 and 4 among them, and, for the 1.125 GHz grade, ECO 1, then the derivative K3 and then ECO 2, each with its own sign-off and scripts; it fails when a sign-off or any script fails |
| `make bench_one RUN_FILE=F` | one run of the testbench on the RTL with the plusargs of file F |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC views and the accumulator loop report in `build/handoff`, each read back, once the final DEF equals the level's released one, with a status file that names the level's rows of `tb/pending` |
| `make eco1_signoff` | ECO 1 on the 1.125 GHz grade's routed database, its sign-off and the project's scripts on it, into `build/eco1` (`make eco1` builds it alone, `make eco1_samplers` reports the new registers that sample start nets against their drivers, `make eco1_handoff` writes its views) |
| `make k3_source`, `make k3_scripts` | the derivative K3's patched sources at K = 3 in `build/k3/source`, and the project's scripts on them (`make k3_scripts_rtl`), on its netlist (`make k3_scripts_netlist`) and on its layout and sign-off run (`make k3_scripts_layout`), into `build/k3` |
| `make eco2_source`, `make eco2_scripts_rtl` | ECO 2's sources with both patches at K = 3 in `build/k3_eco2/source`, and the project's scripts on them (four-state, two-block ring with `ID` version 3, port reset, accumulator reset, alignment valid flags, correlator, the bench at K = 3); `make eco2_bench`, `make eco2_synth`, `make eco2_equivalence` and `make eco2_early` run its bench, synthesis, equivalence and early sign-off, and `make eco2_edit` then `make eco2_patch` renew `eco/clip_hold.patch` from an edited copy |
| `make eco2` | ECO 2's layout into `build/k3_eco2/flow`: the derivative's final database, once its DEF passes the start check by level, then the metal-only stage on spare cells, the flow's report and GDS steps, the spare check with the list of used spares and the comparison of every register and endpoint with the patched synthesis (`make eco2_trial` runs the stage and times its new paths alone) |
| `make eco2_signoff` | `make eco2`, the sign-off of `signoff/ballarat_dpd_k3_eco2.toml` (its output in `build/k3_eco2/signoff/full.log`) and `make eco2_scripts`; it fails when either fails |
| `make eco2_scripts` | the project's scripts on ECO 2's sources (`make eco2_scripts_rtl`), on its layout netlist (four-state and two-block ring at `ID` version 3, `make eco2_scripts_netlist`) and on its layout and sign-off run (reports, scan shift, floorplan and port band, spares with the used list and its bad input `make eco2_spares_unlisted`, `make eco2_scripts_layout`) |
| `make eco2_handoff` | ECO 2's views in `build/k3_eco2/handoff`, every one named `ballarat_dpd_k3`, through the hand-off's gate and read-back, and its abstract compared with the derivative's, so `make LEVEL=ballarat_dpd_k3 handoff` must run first |
| `make outline_match` | compares the two grades' abstracts (or, with `OUTLINE_VIEW=def`, final layouts): die and every pin |
| `make check_spares STAGE=4_cts` | holds the spare cells of a later stage (`4_cts`, `5_route`, `5_4_eco` or `6_final`) to the placed design: masters, places, ties and ungated clock leaves; the placed design's own spare check runs in `make check_floorplan` with `DPD_SPARES=1`; `SPARES_USED=FILE` names the spares that an ECO connects, which alone may leave their ties |
| `make test_spares` | the bad inputs of `tests/cases/spares`, cut from the derivative's DEFs of each stage, each of which must stop the spare check with its own lines |
| `make spares_trial` | the grade's flow with spare cells in `build/spares_trial`, through the clock tree, with both spare checks |

`make signoff` rebuilds a grade from a clean checkout. In the release runs of
commit c47eacc, `make signoff` (the 1.125 GHz grade, ECO 1 and the derivative)
took 214 minutes and `make GRADE=1250 signoff` 51 minutes beside it, the
`--release` runs 25 to 39 minutes, and the hand-offs 9 to 19 minutes (run
record Release 1.6). Run `make handoff` before `make GRADE=1250 handoff`,
which compares its abstract with the 1.125 GHz grade's. `make ci` took
1,520 s in three lanes in a fresh clone of commit 9af1b70 with an empty home,
on a 15-core machine shared with other runs ([record](runs/2026-12-21-ci.rst));
its two lanes took 1,087 s at commit 99ba139 on an idle machine, before ECO 2
and the early sign-off of ECO 1 joined it. At commit 544c12f, with the saturation store,
`.ci/run` took 782 s from a fresh clone with an empty home on the same
machine with nothing else running
([record](runs/2026-12-22-saturation-store.rst), section CI). `build/` may be a link to a larger
disk. Runs and their records are in `runs/`.

A test's folder `tests/NAME` holds its testbench or script, where it has one,
and a README.rst with its commands and stop lines. The inputs that it runs on
(sed scripts, fault patches, plusarg and constraint files, trimmed reports and
logs of the project's own runs) are in `tests/cases/NAME`. No input is taken
from elsewhere, so there is no `tests/fixtures`.
