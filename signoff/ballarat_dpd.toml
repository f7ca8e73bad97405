# Ballarat-DPD sign-off configuration, 1.125 GHz grade: the implementation's part

include = ["signoff/ballarat_dpd.limits.toml", "signoff/ballarat_dpd_common.toml"]
design = "design.json"

[files]
synth = "build/synth/ballarat_dpd.v"
def = "build/flow/results/final/ballarat_dpd.def"
gds = "build/flow/results/final/ballarat_dpd.gds"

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
