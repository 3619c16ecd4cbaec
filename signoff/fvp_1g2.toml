# fvp at the 1.2 GHz grade: clk_core at 0.832 ns in func and bist, from its own design file, so
# that the bench, the gate-level runs, the workload power and the drop run at that period. The
# layout is the one that signoff/fvp.toml signs off at 1.0 GHz.
include = ["signoff/fvp.limits.toml", "signoff/fvp_power.toml", "signoff/fvp_common.toml"]
design = "design_1g2.json"
patience = 3

# timing modes; CORE_PERIOD_PS gives the constraints the clk_core period of the grade
[[mode]]
name = "func"
sdc = ["constraints/fvp_func.sdc"]
vars = { CORE_PERIOD_PS = "832" }

[[mode]]
name = "bist"
sdc = ["constraints/fvp_bist.sdc"]
vars = { CORE_PERIOD_PS = "832" }

[[mode]]
name = "shift"
sdc = ["constraints/fvp_shift.sdc"]
vars = { CORE_PERIOD_PS = "832" }

# release 1.2 target of the grade: power on the workload at TT at 0.832 ns
[[goal]]
figure = "power_mw"
max = 75
