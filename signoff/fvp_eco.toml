# release 1.4 of fvp at the 1.0 GHz grade: release 1.3's layout with the ECO of the bus reset,
# under the patched constraints of the ECO's tree
include = ["signoff/fvp_eco_common.toml", "signoff/fvp.limits.toml", "signoff/fvp_power.toml", "signoff/fvp_common.toml", "signoff/fvp_faults.toml"]
design = "design.json"
patience = 3

# timing modes; CORE_PERIOD_PS gives the constraints the clk_core period of the grade
[[mode]]
name = "func"
sdc = ["$build/tree/constraints/fvp_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "bist"
sdc = ["$build/tree/constraints/fvp_bist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["$build/tree/constraints/fvp_shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# power on the workload at TT
[[goal]]
figure = "power_mw"
max = 70
