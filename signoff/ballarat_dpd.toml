# Ballarat-DPD sign-off configuration: the implementation's part

include = "signoff/ballarat_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ballarat_dpd.v"
def = "build/flow/results/final/ballarat_dpd.def"
gds = "build/flow/results/final/ballarat_dpd.gds"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
