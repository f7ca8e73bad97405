# Ballarat-DPD sign-off configuration, ECO 1 (saturation status) on the 1.125 GHz grade: the implementation's part
# Every entry but the limits, the design file, the files and the crossings of the saturation flags is that of the
# 1.125 GHz grade, and the two files are changed together. make eco_source builds the patched sources that
# design_eco1.json names.

include = "signoff/ballarat_dpd_eco1.limits.toml"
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

# Scan inputs in the functional mode: the scan cells' SI setup is timed whatever scan_en holds, so give each
# pin at least half a DSP period outside the block, against the clock of its chain's first cell
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

# The kit's SRAM, simulated by the project's own model since the kit's ORs each write
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan chains and their ports are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells replace the registers after the floorplan and are stitched after global placement"

# Asynchronous resets enter two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each synchronized in its own domain"

# The test mode times scan_en, so the reset paths show there too
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in the test mode each reset is still an asynchronous input that enters only the two-flop synchronizer of its own domain, which the scan cells keep whatever scan_en holds"

# The accumulator saturation cannot act from the ports
[[coverage.exclude]]
module = "dpd_correlator"
text = ["if (overflow_up) begin", "end else if (overflow_down) begin"]
reason = "the specification, section Correlators, derives that an accumulator never exceeds 2^36 with N at most 65,536 and each product part at most 2^20, so the 40-bit saturation is never reached; the window run drives the largest products over 65,536 samples and reaches exactly 2^36; the correlator's own test (make correlator) reaches each limit from the module's inputs"

# Command handshake between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.answer_toggle"]
reason = "the command's request and answer toggles, each taken by a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_reset.stage2", "u_ring_reset.stage2"]
reason = "each domain's synchronized reset, seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.delay", "u_ring.step", "u_ring.window", "u_ring.lags", "u_ring.freeze", "u_ring.taps", "u_ring.capture_address", "u_ring.coefficients", "u_cdc.request_code"]
reason = "the values a command carries, held stable by the ring domain from its request toggle to the answer, and taken by the DSP domain only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.applied", "u_cdc.result_at_hold", "u_cdc.readback_hold", "u_cdc.capture_hold"]
reason = "the answer and its results, held stable by the DSP domain from its answer toggle to the next request, and taken by the ring domain only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.saturation_hold"]
to = ["u_cdc.saturation"]
reason = "the saturation flags that a readback copies beside readback_hold, held stable by the DSP domain from its answer toggle to the next request like readback_hold, and merged into SATURATION by the ring domain only in the cycle in which the synchronized toggle fills READBACK_k"

# Scan stitching
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from ring_clk to clk, added by the stitch after global placement"

# The ECO's start is release 1.4's routed database of the 1.125 GHz grade, which make rebuilds from the frozen RTL and
# scripts. The ECO adds cells beside the start cells and replaces, removes, resizes or moves none of them: the ring
# read multiplexer is patched by hand around its cells, and the start cells are held in place and size while new cells
# are placed and repaired. Fill cells are taken out and placed again around the new cells.
[frozen]
start = "build/flow/results/final/ballarat_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets, from the trial round on the start database (run record ECO 1 trial round), each bounding what that
# round changed with a margin for the repair rounds of the signed-off run
# Added: 29 scan flip-flops, 68 gates of the patch's synthesis, 21 read multiplexer gates and 9 hold buffers were 127.
[[goal]]
figure = "cells_added"
max = 140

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

# Rerouted: 245 nets of the patch (118 new, 52 with a new load, 53 scan, 12 scan_en, 10 clock leaves), 18 of the hold
# repair and 12 neighbours that the router moved were 275.
[[goal]]
figure = "nets_rerouted"
max = 300
