# Ballarat-DPD sign-off configuration, 1.25 GHz grade: the implementation's part

include = ["signoff/ballarat_dpd_1250.limits.toml", "signoff/ballarat_dpd_common.toml"]
design = "design_1250.json"

[files]
synth = "build/grade1250/synth/ballarat_dpd.v"
def = "build/grade1250/flow/results/final/ballarat_dpd.def"
gds = "build/grade1250/flow/results/final/ballarat_dpd.gds"

# Modes, one SDC each, with the grade's period and port budgets in ps
# make reads these vars too, for synthesis, layout and the reports. The SDC derives the rest from them.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DPD_CLK_PERIOD_PS = "800", DPD_WEST_BUDGET_PS = "360", DPD_SOUTH_BUDGET_PS = "400", DPD_EAST_BUDGET_PS = "520" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DPD_SHIFT_PERIOD_PS = "10000" }
