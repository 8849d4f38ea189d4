# Sign-off configuration of release 1.3, the metal-only change on the base layers of release 1.2
include = ["signoff/granadilla_rab.limits.toml", "signoff/granadilla_rab.bumps.toml"]
design = "eco/design.json"
patience = 3

# Build folders of release 1.2's layout and of the change; -D eco=FOLDER judges another run of the change
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/granadilla_rab.synth.v"
def = "$eco/layout/granadilla_rab.def"
gds = "$eco/layout/granadilla_rab.gds"

# Only metal and vias may change: every cell stays where release 1.2 placed it, spares included
[frozen]
start = "$flow/final/granadilla_rab.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the change is made in metal and vias alone, with spare cells that release 1.2 placed and clocked"

# Targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_rail_off_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_slew_ps"
max = 55.0

[[goal]]
figure = "power_mw"
max = 230.0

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
model = ["$eco/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$eco/src/rtl/macros/fakeregfile_128x64.sv"]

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

# Reset crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pm_n"]
to = ["u_pm_if.ack_q"]
modes = ["func", "rail_off"]
reason = "either reset's clk_pm synchronizer output, asserted at once, only stops the acknowledge register's enable, and the register is cleared only through the synchronizer of both resets, so it holds its value and never samples a changing input. The reset scheme rejects it because it feeds its port and itself: 'rst_pm_n to u_pm_if.ack_q: stage 1 of 2 (u_pm_if.ack_q) must feed one flip-flop of its own clock and nothing else, and feeds pm_sleep_ack, u_pm_if.ack_q'"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pm_n"]
to = ["*reset_sync.stage"]
modes = ["func", "rail_off"]
reason = "each reset port clears the first stage of its two-flop reset synchronizers at once, and the release follows on the second clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pm_n"]
to = ["u_pm_if.u_ack_sync.*", "u_pm_if.u_on_sync.*", "u_pm_if.u_request_sync.*", "u_pm_if.refill*", "u_power_ctrl.u_ready_sync.*", "u_power_ctrl.u_request_sync.*"]
modes = ["func", "rail_off"]
reason = "the handshake synchronizers and the request refill chain take their domain's synchronized reset asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pm_n"]
modes = ["func", "rail_off"]
reason = "the release flop of each reset synchronizer clears port and control registers asynchronously, and counters, queues and enables take the synchronized reset synchronously, because the kit has no scan flop with an asynchronous reset. The reset is held for at least its specified minimum length, so those flops settle at their reset values well before the synchronous release. The reset scheme reads the release flop and every register behind it as a first stage: 'rst_core_n to u_core_reset_sync.release_n: stage 1 of 2 (u_core_reset_sync.release_n) must feed one flip-flop of its own clock and nothing else, and feeds u_bypass.count[0], u_bypass.count[1], u_bypass.count[2] and 435 more'"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pm_n"]
modes = ["shift"]
reason = "in scan mode every reset synchronizer passes its reset port straight to the domain, so the flops take the raw reset. The command does not search this mode: 'mode shift only shifts scan chains, and was not searched'"
