# Parts of the sign-off configuration that both grades share: the files, memories, scan,
# crossings and netlist structure. signoff/fvp.toml (1.0 GHz) and signoff/fvp_1g2.toml (1.2 GHz)
# include it and set their own design file, modes and goals.

# the build folder; another layout is judged with -D build=FOLDER
[vars]
build = "build/fvp"

[files]
synth = "$build/synth/fvp.v"
def = "$build/layout/7_eco.def"
gds = "$build/final/fvp.gds"

# memories, with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The bench already holds twelve runs, the most that sign-off takes, so the deep case runs as
# a bench of its own. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "fvp_tb"
files = ["tb/fvp_tb_axis_checker.sv", "tb/fvp_tb_ahb_checker.sv", "tb/fvp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +case=deep"]

# BIST pin starts swept over the cycles after an ABORT that leaves one word alone in the fit lanes
[[extra_bench]]
top = "fvp_idle_tb"
files = ["tests/cases/fvp_idle_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=short"]

# requests that meet a BIST run and a reset: a START waiting behind a run through a bus reset, the
# BIST pin held or rising through a core reset, and the first macro access after a run
[[extra_bench]]
top = "fvp_meet_tb"
files = ["tests/cases/fvp_meet_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=waiting_start_bus_reset", "+case=held_pin_core_reset", "+case=pin_high_at_power_up", "+case=pin_rise_in_core_reset", "+case=waiting_start_collar"]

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
reason = "core reset pin into the reset synchronizers of clk_core and hclk, and into the reset stages of the two stream ports, which the clk_core synchronizer releases"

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

# views that every release keeps
# The top was built against the pin order view of release 1.0, whose first row is the die
# outline, so each rebuild must give that view again.
[[rebuilt]]
committed = "views/fvp_pins_1.0.csv"
built = "$build/final/fvp_pins.csv"

# the bus reset at the bus's input budget of 1.8 ns
# It is given as 45% of the 4.0 ns hclk period, because sign-off refuses a port's input_ns that
# follows the locked catch-all entry, which gives input_pct, and the locked file always comes first.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_pct = [0, 45]

# own check on a bad input: one SDC view with 1.6 ns on hresetn
[[fault]]
name = "reset_budget_short"
build = "sed -i '/hresetn/s/-max 1800 /-max 1600 /' $build/final/fvp_bist_TT.sdc"
command = "make --no-print-directory reset-budget FINAL_DIR=$build/final"
says = "FAIL reset-budget: fvp_bist_TT.sdc: hresetn max [1600.0], wanted 1800 ps"
needs = ["$build/final/fvp_bist_TT.sdc"]
