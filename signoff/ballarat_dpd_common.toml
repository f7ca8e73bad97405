# Ballarat-DPD sign-off entries that every level shares
# Each level's configuration includes this file beside its locked limits, and keeps only its design description,
# files, modes and its own crossings, faults, frozen table and goals.

# Scan inputs in the functional mode: the scan cells' SI setup is timed whatever scan_en holds, so give each
# pin half a period of its chain's first clock outside the block. The constraints halve the period in whole ps
# (444 of 889 and 400 of 800), so the bound is the smaller share of the two grades.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 49.94]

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

# Scan stitching
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from ring_clk to clk, added by the stitch after global placement"
