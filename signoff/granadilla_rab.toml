# Sign-off configuration of the flat block
include = "signoff/granadilla_rab.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/granadilla_rab.synth.v"
def = "build/flow/final/granadilla_rab.def"
gds = "build/flow/final/granadilla_rab.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/granadilla_rab.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "rail_off"
sdc = ["constraints/granadilla_rab.sdc"]
vars = { MODE = "rail_off" }

[[mode]]
name = "shift"
sdc = ["constraints/granadilla_rab.sdc"]
vars = { MODE = "shift" }

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
