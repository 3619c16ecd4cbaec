# fvp at the requirements' grade, clk_core at 1.0 GHz. The same layout is signed off at 1.2 GHz by
# signoff/fvp_1g2.toml.
include = ["signoff/fvp.limits.toml", "signoff/fvp_power.toml", "signoff/fvp_common.toml", "signoff/fvp_faults.toml"]
design = "design.json"
patience = 3

# timing modes; CORE_PERIOD_PS gives the constraints the clk_core period of the grade
[[mode]]
name = "func"
sdc = ["constraints/fvp_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "bist"
sdc = ["constraints/fvp_bist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/fvp_shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# release 1.1 target: the macros are clocked only in the cycles that access them
[[goal]]
figure = "power_mw"
max = 70
