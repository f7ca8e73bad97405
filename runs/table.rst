Runs
====

One row per run that decided something. Slack is in ps at SS for setup and at
FF for hold, from the run's own reports (estimated parasitics before routing).
Area is the standard-cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 2026-12-19 trial synthesis, K = 2, 3, 4
     - synthesis
     - -90 at K = 4 (synthesis's estimate, ideal clocks)
     - not recorded
     - not timed
     - n/a
     - n/a
     - 7,005 at K = 4
     - `trial synthesis <2026-12-19-trial-synthesis.rst>`_
   * - 2026-12-19 first placement, K = 4
     - placement
     - +27.4
     - 0
     - -13.7 (before the tree)
     - not routed
     - not routed
     - see record
     - `first placement <2026-12-19-place-k4.rst>`_
   * - 2026-12-19 first clock tree
     - clock tree
     - -58.1
     - -27,899
     - +5.2
     - not routed
     - not routed
     - 8,024 (before repair)
     - `clock trees <2026-12-19-cts.rst>`_
   * - 2026-12-19 clock tree, branches and SRAM clocks evened out
     - clock tree
     - +11.1
     - 0
     - +5.6
     - not routed
     - not routed
     - 8,022
     - `clock trees <2026-12-19-cts.rst>`_
   * - 2026-12-19 first global route
     - global route, stopped at pin access
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - see record
     - `routing <2026-12-19-route.rst>`_
   * - 2026-12-19 first detailed route
     - detailed route
     - +11.8 (global route)
     - 0
     - +5.8 (global route)
     - 0
     - 2, and 440 among cells
     - 8,104
     - `routing <2026-12-19-route.rst>`_
   * - 2026-12-19 routed, ECO and GDS
     - final GDS
     - +19.8 (extracted)
     - 0
     - +7.4 (extracted)
     - 0
     - 0
     - 8,082
     - `routing <2026-12-19-route.rst>`_
   * - 2026-12-19 sign-off timing of that layout
     - sign-off (slack, electrical, clocks)
     - +19.3
     - 0
     - +7.3
     - 0
     - 0
     - 8,082
     - `sign-off <2026-12-19-signoff.rst>`_
   * - 2026-12-19 scan output buffers, routed, ECO and GDS
     - final GDS
     - +17.6 (extracted)
     - 0
     - +7.3 (extracted)
     - 0
     - 0
     - 8,120
     - `routing <2026-12-19-route.rst>`_
   * - 2026-12-19 full sign-off of that layout
     - sign-off, every check: FAIL on structure, crossings and record
     - +15.0
     - 0
     - +7.3
     - 0
     - 0
     - 8,017
     - `sign-off <2026-12-19-signoff.rst>`_
   * - 2026-12-20 clean rebuild and full sign-off, with the crossings and the lockup latch listed
     - sign-off, every check: PASS
     - +15.0
     - 0
     - +7.3
     - 0
     - 0
     - 8,017
     - `clean sign-off <2026-12-20-signoff.rst>`_
   * - 2026-12-20 review fixes in the RTL, ECO hold margin 5 ps
     - sign-off timing (slack, electrical, clocks)
     - +19.5
     - 0
     - +5.6
     - 0
     - 0
     - not recorded
     - `review fixes <2026-12-20-review.rst>`_
   * - 2026-12-20 ECO hold margin 12 ps on every path
     - sign-off timing: FAIL on setup at ``scan_in[0]``
     - -2.8
     - -2.8
     - +13.3
     - 0
     - 0
     - not recorded
     - `review fixes <2026-12-20-review.rst>`_
   * - 2026-12-20 clean rebuild and full sign-off, ECO hold margin 12 ps with the scan inputs at 5 ps
     - sign-off, every check: PASS
     - +19.5
     - 0
     - +5.6
     - 0
     - 0
     - 8,054
     - `review fixes <2026-12-20-review.rst>`_
   * - 2026-12-20 release sign-off of commit 166858c, clean rebuild, lock and record judged, then --release and make handoff
     - sign-off, every check: PASS, release: PASS
     - +19.5
     - 0
     - +5.6
     - 0
     - 0
     - 8,054
     - `release <2026-12-20-release.rst>`_
   * - 2026-12-20 timing sign-off of an exploratory layout, shift clocks as one pair and no hold cut
     - sign-off, timing group: FAIL on hold in the shift mode (243 D pins at FF)
     - +29.8
     - 0
     - -129.4 (shift, SS)
     - 0
     - 0
     - not recorded
     - `release 1.1 <2026-12-20-release-1.1.rst>`_
   * - 2026-12-20 timing sign-off of the scan-port constraints and the 12 ps hold repair at every endpoint, commit b0c3fa9
     - sign-off, timing group: PASS
     - +25.7
     - 0
     - +13.3
     - 0
     - 0
     - 8,042
     - `release 1.1 <2026-12-20-release-1.1.rst>`_
   * - 2026-12-20 release sign-off of commit 8066b4b (release 1.1), clean rebuild, lock and record judged, then --release and make handoff
     - sign-off, every check: PASS, release: PASS
     - +25.7
     - 0
     - +13.3
     - 0
     - 0
     - 8,042
     - `release 1.1 <2026-12-20-release-1.1.rst>`_
   * - 2026-12-20 layout with the ring clock delayed to the clk tree and the test mode's hold repair, timing sign-off, commit fca33a9
     - sign-off, timing group: PASS
     - +24.0
     - 0
     - +13.4
     - 0
     - 0
     - 8,047
     - `release 1.2 <2026-12-20-release-1.2.rst>`_
   * - 2026-12-20 full sign-off with --record of the same layout, renewing runs/signoff.csv
     - sign-off, every check: FAIL on crossings (the resets in the test mode, then listed)
     - +24.0
     - 0
     - +13.4
     - 0
     - 0
     - 8,047
     - `release 1.2 <2026-12-20-release-1.2.rst>`_
   * - 2026-12-20 release sign-off of commit 19a5697, clean rebuild, lock and record judged
     - sign-off, every check: PASS, release: PASS; the accumulator loop report stopped on an unconnected pin
     - +24.0
     - 0
     - +13.4
     - 0
     - 0
     - 8,047
     - `release 1.2 <2026-12-20-release-1.2.rst>`_
   * - 2026-12-20 release sign-off of commit 9ddc2f8 (release 1.2), clean rebuild, lock and record judged, then --release and make handoff
     - sign-off, every check: PASS, release: PASS, make handoff: PASS
     - +24.0
     - 0
     - +13.4
     - 0
     - 0
     - 8,047
     - `release 1.2 <2026-12-20-release-1.2.rst>`_
   * - 2026-12-20 released RTL at 800 ps (1.25 GHz grade), synthesis to global route, estimated wires
     - global route
     - +11.3
     - 0
     - +7.0
     - 0
     - not run
     - 8,315
     - `1.25 GHz grade <2026-12-20-grade-1250.rst>`_
   * - 2026-12-20 1.25 GHz grade to GDS and full sign-off with --record, commit 30cc094's tree
     - sign-off, every check: FAIL on the bench's command phase check (and the coverage, mutant and gate runs behind it)
     - +18.2
     - 0
     - +12.0
     - 0
     - 0
     - 8,451
     - `1.25 GHz grade <2026-12-20-grade-1250.rst>`_
   * - 2026-12-20 make signoff of the 1.125 GHz grade in a clean checkout of commit 30cc094, after the change to one pair of constraint files
     - sign-off, every check: PASS; final DEF byte-identical to release 1.2
     - +24.0
     - 0
     - +13.4
     - 0
     - 0
     - 8,047
     - `1.25 GHz grade <2026-12-20-grade-1250.rst>`_
   * - 2026-12-20 trial: scan chains re-ordered after the clock tree by each hop's hold margin, 1.25 GHz grade, not taken into the flow
     - GDS (flow reports only)
     - +18.3
     - 0
     - +14.2
     - 0
     - not run
     - 8,372
     - `scan order <2026-12-20-scan-order.rst>`_
   * - 2026-12-20 both grades with the scan chains re-ordered after the clock tree, full sign-off with --record, layouts of commit 787997c
     - sign-off, every check: 1.125 GHz PASS; 1.25 GHz OPEN on the bench's command phase check only (listed)
     - +34.0 (1.125 GHz), +24.3 (1.25 GHz)
     - 0
     - +13.9, +11.2
     - 0
     - 0
     - 7,991 and 8,372
     - `release 1.3 <2026-12-20-release-1.3.rst>`_
   * - 2026-12-20 make signoff of both grades in a clean checkout of commit 6534d80
     - sign-off, every check: PASS and OPEN as above, final DEFs identical; project scripts stopped, since the hand-off's difference list needed a new row (0b2b69d)
     - +34.0, +24.3
     - 0
     - +13.9, +11.2
     - 0
     - 0
     - 7,991 and 8,372
     - `release 1.3 <2026-12-20-release-1.3.rst>`_
   * - 2026-12-20 release 1.3: make signoff, --release and make handoff of both grades in a clean checkout of commit 0b2b69d
     - sign-off, every check: 1.125 GHz PASS (also --release); 1.25 GHz OPEN, not signed off; both hand-offs read back
     - +34.0, +24.3
     - 0
     - +13.9, +11.2
     - 0
     - 0
     - 7,991 and 8,372
     - `release 1.3 <2026-12-20-release-1.3.rst>`_
   * - 2026-12-20 trial: the 20 ps test clock budget on the release 1.3 flow, ring clock matched at the receivers, both grades
     - GDS, sign-off --only timing (every group passed)
     - +34.0, +24.3
     - 0
     - +11.6, +9.6 (test mode)
     - 0
     - 0
     - 8,028 and 8,413
     - `test clock budget <2026-12-20-test-clock-budget.rst>`_
   * - 2026-12-20 trials: area of the 1.25 GHz grade, runs 1 to 4 (hold repair without padding, 70% density, scan_en's layout bound)
     - GDS (flow reports); run 3 also sign-off --only timing
     - +10.2 to +21.5
     - 0
     - +12.3 to +12.8
     - 0
     - 0
     - 8,317 to 8,250
     - `area of the 1.25 GHz grade <2026-12-20-area-1250.rst>`_
   * - 2026-12-20 both grades, make signoff with --record in clean checkouts of commit b1da30f: new testbench, test clock budget, one utilization target
     - sign-off, every check: FAIL on the lock alone in both grades (listed in tb/pending); 1.25 GHz utilization 56.52% over 54 +- 2 (listed)
     - +26.9, +21.8
     - 0
     - +10.2, +11.9
     - 0
     - 0
     - 7,934 and 8,268
     - `release 1.4 runs <2026-12-20-release-1.4-runs.rst>`_
   * - 2026-12-21 release 1.4, both grades from one clean checkout of commit 4f750c5: make signoff with --record, --release, make handoff
     - sign-off, every check: PASS in both grades, with and without --release; hand-off of both grades; 1.25 GHz utilization 56.56% over 54 +- 2 (listed)
     - +26.9, +21.8
     - 0
     - +12.7, +12.7
     - 0
     - 0
     - 7,940 and 8,276
     - `release 1.4 <2026-12-21-release-1.4.rst>`_
   * - 2026-12-21 trial round of ECO 1 on the release 1.4 database (make eco1, sign-off --only frozen,slack)
     - ECO layout with GDS; frozen and slack passed; 127 cells added, 275 nets rerouted
     - +26.9
     - 0
     - +12.7
     - 0
     - 0
     - 7,959
     - `ECO 1 trial round <2026-12-21-eco1-trial.rst>`_
   * - 2026-12-21 release 1.5, ECO 1 from a clean checkout of commit 96aa3e5: make eco1_signoff with --record, --release, make eco1_scripts and make eco1_handoff
     - sign-off, every check: PASS with and without --release, frozen and goals included; hand-off of ECO 1
     - +26.9
     - 0
     - +12.7
     - 0
     - 0
     - 7,959
     - `release 1.5, ECO 1 <2026-12-21-release-1.5-eco1.rst>`_
   * - 2026-12-21 derivative K3, first bench on its patched copy at K = 3 (sign-off --only lock,design,bench,coverage and --only mutants), with ECO 1's mutants again for the comparison
     - sources only: lock, design, bench, coverage and mutants passed; 29 of 30 and 18 of 20 mutants
     - not synthesized
     - not synthesized
     - not synthesized
     - n/a
     - n/a
     - n/a
     - `derivative K3 bench <2026-12-21-k3-bench.rst>`_
   * - 2026-12-21 ECO 1 faults, accumulator reset check and CI (sign-off --only faults and --only mutants, make accumulator_reset, make ci in a fresh clone of commit 35991ee, a working commit not kept in the history)
     - faults 7 of 7 caught; mutants unchanged, ECO mutant 94 a survivor; accumulator reset check passed on both grades and ECO 1, failed on the bad input; make ci passed in 1,253 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO 1 faults <2026-12-21-eco1-faults.rst>`_
   * - 2026-12-21 spare cells on the 1.125 GHz grade (trial, make spares_trial and its flow to the final DEF, 4 threads)
     - final DEF, early sign-off of the placed DEF
     - +22.4
     - 0
     - +12.7
     - 0
     - 0
     - 8,029 (58 of spares)
     - `spare cells trial <2026-12-21-spares-trial.rst>`_
   * - 2026-12-21 derivative K3, first placement and global route of commit 58f36ea (a working commit not kept in the history): outline from its first synthesis, spare cells
     - global route; placed 54.64%, 368 spare cells
     - +19.2 placed, +14.6 at global route
     - 0
     - +5.5 (before the ECO stage)
     - 0
     - not routed
     - 6,408 placed, 6,500 at global route
     - `K3 first placement <2026-12-21-k3-placement.rst>`_
   * - 2026-12-21 derivative K3, routing, ECO stage and GDS of the same run
     - GDS (flow reports); routed 55.35%; spare checks passed at every stage
     - +26.2
     - 0
     - +12.7
     - 0
     - 0
     - 6,546
     - `K3 routing <2026-12-21-k3-route.rst>`_
   * - 2026-12-21 trial round of ECO 1 with the samplers at their drivers and off the output registers' clock leaves (make eco1, sign-off --only frozen,goals,slack and --only frozen,goals,placement,routing,bench)
     - ECO layout with GDS; frozen, slack, placement, routing, bench and goals passed; 124 cells added, 285 nets rerouted
     - +26.9
     - 0
     - +12.7
     - not reported by the incremental route
     - 0
     - 7,959
     - `ECO 1 samplers at their drivers <2026-12-21-eco1-samplers.rst>`_
   * - 2026-12-21 saturation faults at K = 3 (sign-off --only faults on both configurations, --only lock,design,bench,coverage and --only mutants on both, make bench_k_all), after the second readback in the test of a readback at an update's apply edge
     - faults 7 of 7 at K = 3 (6 of 7 before) and 7 of 7 at K = 4; bench, coverage and mutants unchanged; bench at K = 2, 3 and 4 passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `saturation faults at K = 3 <2026-12-21-k3-faults.rst>`_
   * - 2026-12-21 release 1.6, first part: both grades rebuilt at commit 4e05b05 against release 1.4's hashes, and ECO 1 signed off again at commit 725db46, working commits not kept in the history (make eco1_signoff SIGNOFF_ARGS="--record -j 7")
     - both DEFs equal to release 1.4's; ECO 1 SIGNOFF PASS, 30 passed, every script passed; 124 cells added, 285 nets rerouted, faults 7 of 7
     - +26.9
     - 0
     - +12.7
     - not reported by the incremental route
     - 0
     - 7,958
     - `release 1.6, first part <2026-12-21-release-1.6-first-part.rst>`_
   * - 2026-12-21 derivative K3, make LEVEL=ballarat_dpd_k3 signoff SIGNOFF_ARGS="--record -j 7" in a clean checkout of commit e353a9a, a working commit not kept in the history, then --release and make handoff on the same layout
     - SIGNOFF PASS, 29 passed, and 30 with --release; every project script passed; hand-off passed; 55.35% routed
     - +27.4
     - 0
     - +12.7
     - not reported by the router
     - 0
     - 6,546
     - `K3 sign-off <2026-12-21-k3-signoff.rst>`_
   * - 2026-12-21 release 1.6 from one clean checkout of commit c47eacc: make signoff SIGNOFF_ARGS="--record -j 7" (1.125 GHz grade, ECO 1, derivative K3) beside make GRADE=1250 signoff, then --release and make handoff on every level
     - SIGNOFF PASS at every level with and without --release; every project script and hand-off passed; the grades' DEFs are release 1.4's, ECO 1's and K3's those of their earlier runs
     - +26.9, +21.8, +26.9, +27.4
     - 0
     - +12.7
     - not reported by the router
     - 0
     - 7,940, 8,276, 7,958, 6,546
     - `release 1.6 <2026-12-21-release-1.6.rst>`_
   * - 2026-12-21 derivative K3, renewed layout with every port register fixed within 5 um of its own core edge: make LEVEL=ballarat_dpd_k3 signoff at commit 74ca68e
     - SIGNOFF PASS, 30 passed, goals 5 of 5 with the die area; final DEF ee24228420afa6a1, now the derivative's released row; port registers 0.00 to 0.81 um from their edges, east outputs +166.9 ps; 55.38% routed
     - +23.5
     - 0
     - +12.8
     - not reported by the router
     - 0
     - 6,554
     - `K3 port band <2026-12-21-k3-port-band.rst>`_
   * - 2026-12-21 ECO 2 sources at a working commit not kept in the history, with the sources of commit 0ec82aa: sign-off --only lock,design,bench,faults, make eco2_scripts_rtl, make ci_eco2 (bench, coverage, mutants, accumulator reset, synthesis, equivalence, early sign-off of the synthesized netlist)
     - synthesis: bench, coverage and mutants passed, 17 of 17 faults caught, every script passed, netlist equivalent to the RTL; the early run's exception match open as a tool row; 40,549 cells and 6,167 registers against the derivative's 40,612 and 6,164
     - not timed (early run with ideal clocks)
     - not timed
     - not timed
     - n/a
     - n/a
     - 9,871.3 at synthesis
     - `ECO 2 sources <2026-12-21-eco2-sources.rst>`_
   * - 2026-12-21 CI in three lanes: make ci through .ci/run in a fresh clone of commit 9af1b70 with an empty home, on a shared machine
     - placement of both grades and the derivative; sources, synthesis and early sign-off of ECO 1 and ECO 2
     - not judged
     - not judged
     - not judged
     - n/a
     - n/a
     - n/a
     - `CI <2026-12-21-ci.rst>`_
   * - 2026-12-21 ECO 2 in metal, first sign-off: make eco2_signoff at commit fd9214e
     - routed (metal-only change on the renewed derivative)
     - +23.5
     - 0
     - +12.7
     - 0
     - 0
     - 6,554
     - `ECO 2 sign-off <2026-12-21-eco2-signoff.rst>`_
   * - 2026-12-21 ECO 2 in metal, second sign-off with the renamed nets: make eco2_signoff at commit 02320a1
     - routed; SIGNOFF FAIL on record alone (no row yet), 30 checks passed, rtl 7 of 7
     - +23.5
     - 0
     - +12.7
     - 0
     - 0
     - 6,554
     - `ECO 2 sign-off <2026-12-21-eco2-signoff.rst>`_
   * - 2026-12-22 ECO 1 with the saturation store: make eco1 at 486d4cf, make eco1_signoff SIGNOFF_ARGS="--record -j 7" at 4bb3756
     - routed; SIGNOFF PASS, 30 checks passed, faults 8 of 8, goals 10 of 10
     - +26.9
     - 0
     - +12.7
     - 0
     - 0
     - 7,962
     - `Saturation status after ring resets <2026-12-22-saturation-store.rst>`_
   * - 2026-12-22 derivative K3 with the saturation store: make LEVEL=ballarat_dpd_k3 final at 486d4cf, its signoff with --record at 4bb3756
     - routed; SIGNOFF PASS, 29 checks passed, faults 8 of 8
     - +25.5
     - 0
     - +12.7
     - 0
     - 0
     - 6,547
     - `Saturation status after ring resets <2026-12-22-saturation-store.rst>`_
   * - 2026-12-22 ECO 2 in metal on that derivative, first stage run at c355e0a
     - stopped in the stage (FLW-9204: no inverter before ring_out_data[8])
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Saturation status after ring resets <2026-12-22-saturation-store.rst>`_
   * - 2026-12-22 ECO 2 in metal on that derivative: make eco2 at 4bb3756, eco2_signoff with --record inside the derivative's signoff
     - routed; SIGNOFF PASS, 30 checks passed, frozen 6 of 6, 56 nets rerouted, faults 18 of 18
     - +25.5
     - 0
     - +12.7
     - 0
     - 0
     - 6,547
     - `Saturation status after ring resets <2026-12-22-saturation-store.rst>`_
   * - 2026-12-22 ECO 1 with the saturation store: signoff run --release, then make eco1_handoff (passed once its listed read-back differences named the new reference registers)
     - SIGNOFF PASS with --release, 31 checks passed; hand-off passed
     - +26.9
     - 0
     - +12.7
     - 0
     - 0
     - 7,962
     - `Saturation status after ring resets <2026-12-22-saturation-store.rst>`_
   * - 2026-12-22 derivative K3 with the saturation store: signoff run --release, then make LEVEL=ballarat_dpd_k3 handoff (passed the same way)
     - SIGNOFF PASS with --release, 30 checks passed; hand-off passed
     - +25.5
     - 0
     - +12.7
     - 0
     - 0
     - 6,547
     - `Saturation status after ring resets <2026-12-22-saturation-store.rst>`_
