include = "signoff/fvp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fvp/synth/fvp.v"
def = "build/fvp/layout/7_eco.def"
gds = "build/fvp/final/fvp.gds"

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


# Static drop is fed from the chip's bumps: each rail on a 50 um grid of points on its own
# M9 straps (VDD straps at x = 8.2 + 50k, VSS at x = 30 + 50k), the two grids staggered.
[power]
mode = "func"
sources.VDD = [["M9", 8.2, 25.0], ["M9", 8.2, 75.0], ["M9", 8.2, 125.0], ["M9", 8.2, 175.0], ["M9", 8.2, 225.0], ["M9", 8.2, 275.0], ["M9", 58.2, 25.0], ["M9", 58.2, 75.0], ["M9", 58.2, 125.0], ["M9", 58.2, 175.0], ["M9", 58.2, 225.0], ["M9", 58.2, 275.0], ["M9", 108.2, 25.0], ["M9", 108.2, 75.0], ["M9", 108.2, 125.0], ["M9", 108.2, 175.0], ["M9", 108.2, 225.0], ["M9", 108.2, 275.0], ["M9", 158.2, 25.0], ["M9", 158.2, 75.0], ["M9", 158.2, 125.0], ["M9", 158.2, 175.0], ["M9", 158.2, 225.0], ["M9", 158.2, 275.0]]
sources.VSS = [["M9", 30.0, 50.0], ["M9", 30.0, 100.0], ["M9", 30.0, 150.0], ["M9", 30.0, 200.0], ["M9", 30.0, 250.0], ["M9", 80.0, 50.0], ["M9", 80.0, 100.0], ["M9", 80.0, 150.0], ["M9", 80.0, 200.0], ["M9", 80.0, 250.0], ["M9", 130.0, 50.0], ["M9", 130.0, 100.0], ["M9", 130.0, 150.0], ["M9", 130.0, 200.0], ["M9", 130.0, 250.0], ["M9", 180.0, 50.0], ["M9", 180.0, 100.0], ["M9", 180.0, 150.0], ["M9", 180.0, 200.0], ["M9", 180.0, 250.0]]
