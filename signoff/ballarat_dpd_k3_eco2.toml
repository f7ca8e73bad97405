# Ballarat-DPD sign-off configuration, ECO 2 (clip hold, metal-only) on derivative K3: the implementation's part
# make eco2_source builds the sources with ECO 1's and ECO 2's patches at K = 3 that design_k3_eco2.json names.

include = ["signoff/ballarat_dpd_k3_eco2.limits.toml", "signoff/ballarat_dpd_common.toml"]
design = "design_k3_eco2.json"

# The synthesized netlist of the RTL with both patches, as after any functional change: equiv proves the layout's
# netlist equal to it, register by register, each used spare flip-flop paired with its register.
[files]
synth = "build/k3_eco2/synth/ballarat_dpd_k3.v"
def = "build/k3_eco2/flow/results/final/ballarat_dpd_k3.def"
gds = "build/k3_eco2/flow/results/final/ballarat_dpd_k3.gds"

# Modes of the 1.125 GHz grade, one SDC each, with the period and port budgets in ps
# make reads these vars too, for synthesis, layout and the reports. The SDC derives the rest from them.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DPD_CLK_PERIOD_PS = "889", DPD_WEST_BUDGET_PS = "400", DPD_SOUTH_BUDGET_PS = "445", DPD_EAST_BUDGET_PS = "578" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DPD_SHIFT_PERIOD_PS = "10000" }

# Crossing of the saturation flags, which the levels built from ECO 1's patch have
[[crossing]]
scheme = "qualified"
from = ["u_cdc.saturation_hold"]
to = ["u_cdc.saturation"]
reason = "the saturation flags that a readback copies beside readback_hold, held stable by the DSP domain from its answer toggle to the next request like readback_hold, and merged into SATURATION by the ring domain only in the cycle in which the synchronized toggle fills READBACK_k"

# Crossing of the clip hold bit, FREEZE [1], which a commit carries beside FREEZE [0]
# The spare flip-flops go by their output nets, which carry the complements of u_ring.clip_hold and u_cdc.clip_hold.
[[crossing]]
scheme = "qualified"
from = ["u_ring.clip_hold_n"]
to = ["u_cdc.clip_hold_n"]
reason = "a value that a command carries, held stable by the ring domain from its request toggle to the answer like u_ring.freeze, and taken by the DSP domain only when the synchronized toggle changes"

# Frozen table and ECO targets
# The start is the renewed derivative's final DEF, which make rebuilds from the frozen sources and checks against its
# pinned sha256 before the stage. The change is in metal and vias alone: every start cell, fill and tap keeps its
# master and place, and the ports, pins, pin order, outline and clock tree stay as they are. No metal or via layer is
# kept, since the router may move any wire.
[frozen]
start = "build/k3/flow/results/final/ballarat_dpd_k3.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ECO targets, from the trial round on the start database (run record ECO 2 trial round in metal)
# No cell is added, removed, resized or moved: the change uses 22 spare cells where they stand.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: 22 new nets, 18 start nets that gained a spare's input or lost a pin to a new net, 20 scan hops (the feeds
# of two new flip-flops and three nets for each of the six end cells moved between chains), 3 scan_en nets, 9 spare tie
# nets that the used spares left and 1 neighbour that the router moved were 73. The bound leaves 7 more for neighbours
# that a rerun of the router may move.
[[goal]]
figure = "nets_rerouted"
max = 80

# Faults of the saturation status
# Each edits one added line of eco/saturation.patch and rebuilds the patched copy, so that the same fault serves
# every level that is built from the patch.
[[fault]]
patch = "tests/cases/faults/coefficient_flag_from_value.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_flag_from_value.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clear_beats_fill.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/store_not_reported.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/store_cleared_by_dsp_reset.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_flag_without_valid.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_event_lost_at_readback.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/coefficient_event_lost_at_readback.patch"
build = "make eco2_source"
fails = "bench"

# Faults of the clip hold
# Each edits one added line of eco/clip_hold.patch and rebuilds the copy with both patches.
[[fault]]
patch = "tests/cases/faults/clip_hold/hold_ignores_clip_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/hold_on_clamp.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/held_one_edge_late.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/readback_ends_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/commit_keeps_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/load_keeps_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/commit_drops_bit.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/ring_reset_clears_copy.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/write_taken_while_busy.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clip_hold/id_version_2.patch"
build = "make eco2_source"
fails = "bench"
