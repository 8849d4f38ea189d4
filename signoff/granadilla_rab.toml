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

# Other sizes of the sizing parameter
[[extra_bench]]
top = "granadilla_rab_tb"
files = ["tb/rab_tb_pkg.sv", "tb/granadilla_rab_tb.sv"]
inc = ["tb"]
defines = ["RAB_CONTEXT_COUNT=64"]
plusargs = ["+test=random", "+test=config", "+test=limits", "+test=directed", "+test=power", "+test=stream"]

[[extra_bench]]
top = "granadilla_rab_tb"
files = ["tb/rab_tb_pkg.sv", "tb/granadilla_rab_tb.sv"]
inc = ["tb"]
defines = ["RAB_CONTEXT_COUNT=80"]
plusargs = ["+test=random", "+test=limits", "+test=directed", "+test=stream", "+test=power", "+test=reset_both"]

# Power is taken over the workload's measurement window
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
