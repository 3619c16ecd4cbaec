# the project's own checks, each on a bad input planted in a copy of the build
[[fault]]
name = "scan_chain_skips_flop"
build = "python3 tests/cases/break_scan_chain.py --netlist $build/final/fvp.v --chains $build/layout/scan_chains.tsv --output $build/final/fvp_broken.v && mv $build/final/fvp_broken.v $build/final/fvp.v"
command = "make --no-print-directory scan-shift FINAL_DIR=$build/final LAYOUT_DIR=$build/layout"
says = "FAIL scan-shift: 12 chains, wrong: 4,"
needs = ["$build/final/fvp.v", "$build/final/fvp_SS.sdf"]

# The netlist part of the check is left out, because the netlist is built from the unpatched rtl.
[[fault]]
name = "bist_done_without_reset"
patch = "tests/cases/four_state_bist_done_reset.patch"
command = "make --no-print-directory four-state FOUR_STATE_NETLIST="
says = "FAIL four-state: rtl, unknown control outputs in 593 samples (bist_done in 593)"

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/cases/raise_slvt_share.py --netlist $build/final/fvp.v --output $build/final/fvp_slvt.v && mv $build/final/fvp_slvt.v $build/final/fvp.v"
command = "make --no-print-directory vt-mix FINAL_DIR=$build/final"
says = "FAIL vt-mix: SLVT"
needs = ["$build/final/fvp.v"]

# -o keeps make from placing the design and building the tree again, since the copy has no
# placement or tree database.
[[fault]]
name = "state_macro_flipped"
build = "python3 tests/cases/flip_macro.py $build/layout/4_place.def $build/layout/4_place_flipped.def u_state_update.u_bank_5.u_macro && mv $build/layout/4_place_flipped.def $build/layout/4_place.def"
command = "make --no-print-directory -o $build/layout/4_place.odb -o $build/layout/5_cts.odb layout-check LAYOUT_DIR=$build/layout"
says = "FAIL macros-facing: 2 macros whose pins do not face their partner across its channel: u_state_update.u_bank_4.u_macro (FN, pins east)"
needs = ["$build/layout/1_floorplan.def", "$build/layout/4_place.def", "$build/layout/scan_chains.tsv"]
