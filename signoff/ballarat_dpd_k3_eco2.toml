# Ballarat-DPD sign-off configuration, ECO 2 (clip hold, metal-only) on derivative K3: the implementation's part
# make eco2_source builds the sources with ECO 1's and ECO 2's patches at K = 3 that design_k3_eco2.json names.

include = ["signoff/ballarat_dpd_k3_eco2.limits.toml", "signoff/ballarat_dpd_common.toml"]
design = "design_k3_eco2.json"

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
[[crossing]]
scheme = "qualified"
from = ["u_ring.clip_hold"]
to = ["u_cdc.clip_hold"]
reason = "a value that a command carries, held stable by the ring domain from its request toggle to the answer like u_ring.freeze, and taken by the DSP domain only when the synchronized toggle changes"

# [frozen] table and ECO goals: to be added here by the metal-only layout stage of ECO 2
# Its start is the renewed derivative's routed database, its keeps those of a change in metal only, and its goals
# (cells unchanged, nets rerouted) come from the recorded trial round on that database.

# Faults of the saturation status
# Each edits one added line of eco/saturation.patch and rebuilds the patched copy, so that the same fault serves
# every level that is built from the patch.
[[fault]]
patch = "tests/faults/coefficient_flag_from_value.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/output_flag_from_value.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_beats_fill.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/no_set_back.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/output_flag_without_valid.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/output_event_lost_at_readback.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/coefficient_event_lost_at_readback.patch"
build = "make eco2_source"
fails = "bench"

# Faults of the clip hold
# Each edits one added line of eco/clip_hold.patch and rebuilds the copy with both patches.
[[fault]]
patch = "tests/faults/clip_hold/hold_ignores_clip_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/hold_on_clamp.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/held_one_edge_late.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/readback_ends_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/commit_keeps_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/load_keeps_hold.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/commit_drops_bit.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/ring_reset_clears_copy.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/write_taken_while_busy.patch"
build = "make eco2_source"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_hold/id_version_2.patch"
build = "make eco2_source"
fails = "bench"
