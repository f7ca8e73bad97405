# Ballarat-DPD sign-off configuration, derivative K3 (three terms, six SRAMs): the implementation's part
# make k3_source builds the patched sources at K = 3 that design_k3.json names.

include = ["signoff/ballarat_dpd_k3.limits.toml", "signoff/ballarat_dpd_common.toml"]
design = "design_k3.json"

[files]
synth = "build/k3/synth/ballarat_dpd_k3.v"
def = "build/k3/flow/results/final/ballarat_dpd_k3.def"
gds = "build/k3/flow/results/final/ballarat_dpd_k3.gds"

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

# Faults of the saturation status
# Each edits one added line of eco/saturation.patch and rebuilds the patched copy, so that the same fault serves
# every level that is built from the patch.
[[fault]]
patch = "tests/cases/faults/coefficient_flag_from_value.patch"
build = "make k3_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_flag_from_value.patch"
build = "make k3_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clear_beats_fill.patch"
build = "make k3_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/store_not_reported.patch"
build = "make k3_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/store_cleared_by_dsp_reset.patch"
build = "make k3_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_flag_without_valid.patch"
build = "make k3_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_event_lost_at_readback.patch"
build = "make k3_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/coefficient_event_lost_at_readback.patch"
build = "make k3_source"
fails = "bench"
