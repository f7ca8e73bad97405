# Ballarat-DPD sign-off configuration, ECO 1 (saturation status) on the 1.125 GHz grade: the implementation's part
# make eco_source builds the patched sources that design_eco1.json names.

include = ["signoff/ballarat_dpd_eco1.limits.toml", "signoff/ballarat_dpd_common.toml"]
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/ballarat_dpd.v"
def = "build/eco1/flow/results/final/ballarat_dpd.def"
gds = "build/eco1/flow/results/final/ballarat_dpd.gds"

# Modes, one SDC each, with the grade's period and port budgets in ps
# make reads these vars too, for synthesis, layout and the reports. The SDC derives the rest from them.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DPD_CLK_PERIOD_PS = "889", DPD_WEST_BUDGET_PS = "400", DPD_SOUTH_BUDGET_PS = "445", DPD_EAST_BUDGET_PS = "578" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DPD_SHIFT_PERIOD_PS = "10000" }

# Crossing of the saturation flags, which only this level has
[[crossing]]
scheme = "qualified"
from = ["u_cdc.saturation_hold"]
to = ["u_cdc.saturation"]
reason = "the saturation flags that a readback copies beside readback_hold, held stable by the DSP domain from its answer toggle to the next request like readback_hold, and merged into SATURATION by the ring domain only in the cycle in which the synchronized toggle fills READBACK_k"

# The ECO's start is release 1.4's routed database of the 1.125 GHz grade, which make rebuilds from the frozen RTL and
# scripts. The ECO adds cells beside the start cells and replaces, removes, resizes or moves none of them: the ring
# read multiplexer is patched by hand around its cells, and the start cells are held in place and size while new cells
# are placed and repaired. Fill cells are taken out and placed again around the new cells.
[frozen]
start = "build/flow/results/final/ballarat_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets. The first ones came from the trial round with the samplers at their drivers (run record ECO 1
# samplers at their drivers): 124 cells added and 285 nets rerouted, held as at most 135 and 310. The saturation
# store after ring resets changed the patch, and its layout, which is the signed-off one, set the targets below with
# the same margin of about 9% (run record Saturation status after ring resets).
# Added: 34 scan flip-flops, 75 gates of the patch's synthesis, 21 read multiplexer gates and 25 hold buffers are
# 155. Of the hold buffers, 7 came in the functional round on scan hops of the new flip-flops, and 18 in the
# test-mode round on one coefficient load path from ring_clk to clk that was 0.4 ps short of the 12 ps margin.
[[goal]]
figure = "cells_added"
max = 169

# Removed, resized and moved: none, since the read multiplexer is patched around its cells and every start cell is
# held in place and size.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: 155 new nets (of the patch, the read multiplexer and the hold buffers), 155 start nets with changed pins
# (12 of them clock leaves) and 38 neighbours that the router moved are 348.
[[goal]]
figure = "nets_rerouted"
max = 380

# Faults of the saturation status
# Each edits one added line of eco/saturation.patch and rebuilds the patched copy, so that the same fault serves
# every level that is built from the patch.
[[fault]]
patch = "tests/cases/faults/coefficient_flag_from_value.patch"
build = "make eco_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_flag_from_value.patch"
build = "make eco_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clear_beats_fill.patch"
build = "make eco_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/store_not_reported.patch"
build = "make eco_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/store_cleared_by_dsp_reset.patch"
build = "make eco_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_flag_without_valid.patch"
build = "make eco_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/output_event_lost_at_readback.patch"
build = "make eco_source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/coefficient_event_lost_at_readback.patch"
build = "make eco_source"
fails = "bench"
