# Sign-off configuration of the flat block
include = ["signoff/granadilla_rab.limits.toml", "signoff/granadilla_rab.bumps.toml"]
design = "design.json"
patience = 3

# The layout's build folder; -D flow=FOLDER judges another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/granadilla_rab.synth.v"
def = "$flow/final/granadilla_rab.def"
gds = "$flow/final/granadilla_rab.gds"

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

# Power is taken over the workload's measurement window
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# Coverage exclusions
[[coverage.exclude]]
module = "rab_config"
text = ["if (cmd_ready) begin", "state <= cmd_done ? RESPOND : WAIT_DONE"]
reason = "commands go out one at a time and cmd_done is registered, so it never arrives in the cycle that a command is accepted"

[[coverage.exclude]]
module = "rab_config"
text = ["default: begin"]
reason = "unused code of a fully decoded state enumeration"

[[coverage.exclude]]
module = "rab_context_table"
text = ["default: begin"]
reason = "unused code of a fully decoded state enumeration"

[[coverage.exclude]]
module = "rab_reset_sync"
text = ["scan_mode ? rst_in_n"]
reason = "scan_mode is low in functional runs; the scan shift simulation exercises the bypass"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["pm_sleep_req"]
to = ["u_pm_if.u_request_sync.stage"]
reason = "the power manager's request is asynchronous and enters a two-stage clk_pm synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_if.u_request_sync.q", "u_pm_if.refill[2]", "u_power_ctrl.ack_state", "u_power_ctrl.on_state"]
reason = "handshake levels between clk_pm and clk_core, each held until the other side answers and taken through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_pm_n"]
to = ["u_pm_if.ack_q"]
reason = "the clk_pm reset synchronizer's output, asserted at once by rst_pm_n, only stops the acknowledge register's enable, so the register holds its value and never samples a changing input; its release is synchronous"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pm_n"]
reason = "each reset port is asserted asynchronously into two-flop reset synchronizers and released on the second clock edge; counters and queues take the synchronized reset synchronously, so its assertion can reach their data inputs at any time, but the reset is held for at least its specified minimum length, so those flops settle at their reset values well before the synchronous release"
