# release 1.4 of fvp at the 1.2 GHz grade: release 1.3's layout with the ECO of the bus reset,
# under the patched constraints of the ECO's tree
include = ["signoff/fvp_eco_common.toml", "signoff/fvp.limits.toml", "signoff/fvp_power.toml", "signoff/fvp_common.toml"]
design = "design_1g2.json"
patience = 3

# timing modes; CORE_PERIOD_PS gives the constraints the clk_core period of the grade
[[mode]]
name = "func"
sdc = ["$build/tree/constraints/fvp_func.sdc"]
vars = { CORE_PERIOD_PS = "832" }

[[mode]]
name = "bist"
sdc = ["$build/tree/constraints/fvp_bist.sdc"]
vars = { CORE_PERIOD_PS = "832" }

[[mode]]
name = "shift"
sdc = ["$build/tree/constraints/fvp_shift.sdc"]
vars = { CORE_PERIOD_PS = "832" }

# power on the workload at TT
[[goal]]
figure = "power_mw"
max = 75
