include = ["signoff/fvp.limits.toml", "signoff/fvp_power.toml"]
design = "design.json"
patience = 3

# the build folder; another layout is judged with -D build=FOLDER
[vars]
build = "build/fvp"

[files]
synth = "$build/synth/fvp.v"
def = "$build/layout/7_eco.def"
gds = "$build/final/fvp.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/fvp_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fvp_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvp_shift.sdc"]

# memories, with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en at 0"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous BIST start pin, synchronized on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.request", "u_cmd_cdc.acknowledge", "u_status_cdc.request", "u_status_cdc.acknowledge"]
reason = "request and acknowledge toggles of the two handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.hold_data", "u_status_cdc.hold_data"]
reason = "handshake data held stable while the request is open, taken on the enable that follows the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "core reset pin into the reset synchronizers of clk_core and hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.*"]
reason = "AHB-Lite releases HRESETn synchronously to HCLK, and the register file samples the pin on hclk so that an address phase on the first edge after the release is held until the register file is out of reset; the pin is timed to hclk by its input delay"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "bus reset pin into the reset synchronizers of hclk and clk_core"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from hclk to clk_core"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]"]
reason = "read-data bits that no register sets: the ID register holds 0 there and every other register is narrower"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite subordinate inputs that a register file with no wait on bursts or locks does not need; HTRANS bit 0 only tells SEQ from NONSEQ"


# release 1.1 target: the macros are clocked only in the cycles that access them
[[goal]]
figure = "power_mw"
max = 70

# views that every release keeps
# The top was built against the pin order view of release 1.0, whose first row is the die
# outline, so each rebuild must give that view again.
[[rebuilt]]
committed = "views/fvp_pins_1.0.csv"
built = "$build/final/fvp_pins.csv"

# own checks on bad inputs
[[fault]]
name = "scan_chain_skips_flop"
build = "python3 tests/cases/break_scan_chain.py --netlist $build/final/fvp.v --chains $build/layout/scan_chains.tsv --output $build/final/fvp_broken.v && mv $build/final/fvp_broken.v $build/final/fvp.v"
command = "make --no-print-directory scan-shift FINAL_DIR=$build/final LAYOUT_DIR=$build/layout"
says = "FAIL scan-shift: 12 chains, wrong: 4,"
needs = ["$build/final/fvp.v"]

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
