# Sign-off configuration of the ECO 3 block (release 1.5); the limits are the base's
include = "signoff/czc.limits.toml"
design = "build/eco3/src/design.json"
patience = 4

# a trial can point the layout checks at a copy of the build with -D build=FOLDER
[vars]
stage = "6_final"
build = "build/eco3"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

# modes, from the patched copy's constraints
[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/czc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/czc_shift.sdc"]

# SRAM macros and their whole-word simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# tall frame, angle range and late-sync flags, table writes on a start edge
# design.json already holds the twelve runs that a bench may have, so the
# 2,562-row frame that reaches the gain-row clamp, the ANGLE_RANGE and
# LATE_SYNC cases and the table writes swept across a frame's start edge run
# as a second bench of the same top. They count for coverage and mutants, but
# not at a release.
[[extra_bench]]
top = "czc_tb"
files = ["build/eco3/src/tb/czc_tb_driver.sv", "build/eco3/src/tb/czc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gain_clamp +seed=13", "+test=angle_range +seed=14", "+test=late_sync +seed=15", "+test=start_edge +seed=16"]

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL only declares the scan ports"

# structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only HTRANS[1] is decoded: AHB-Lite gives BUSY the same zero-wait OKAY as IDLE and SEQ the same handling as NONSEQ, and this slave has no burst behaviour of its own"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, synchronized on both edges by plain flops before it reaches any other register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode scan_mode selects rst_n directly past the synchronizer, so the scan controller owns the reset"

[[crossing]]
scheme = "synchroniser"
from = ["command_request"]
to = ["u_command.u_request_sync.first_stage"]
reason = "the request is one level from an hclk register, held until the acknowledge is seen, and enters a two-stage czc_sync on clk whose first stage feeds only the second"

[[crossing]]
scheme = "synchroniser"
from = ["command_acknowledge"]
to = ["u_fabric.u_acknowledge_sync.first_stage"]
reason = "the acknowledge is one level from a clk register, held until the request is seen to fall, and enters a two-stage czc_sync on hclk with no reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.core_ready", "u_command.any_frame_active", "u_command.sticky_early_sof", "u_command.sticky_long_frame", "u_command.sticky_framing", "u_command.sticky_angle_range", "spare_12_flop0"]
to = ["u_fabric.u_status_sync.first_stage", "spare_13_flop0"]
reason = "each status bit is an independent flag from its own clk register, and no fabric logic decodes two of them together, so a two-stage czc_sync per bit on hclk is enough (a STATUS read may show one bit a cycle before another); LATE_SYNC's sticky register spare_12_flop0 enters the spare flops spare_13_flop0 and spare_13_flop1 on hclk, whose first stage feeds only the second"

# command and answer words
[[crossing]]
scheme = "qualified"
from = ["hold_command", "hold_table", "hold_address", "hold_wdata", "hold_width", "hold_height", "hold_bank", "hold_anchor0", "hold_anchor1", "hold_anchor2"]
gated_by = ["u_command.request"]
reason = "the holding registers are loaded on the hclk edge that raises the request and not again until the acknowledge has fallen, so they are stable for the two clk edges of the request synchronizer before the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["answer_error", "answer_rdata"]
gated_by = ["u_fabric.acknowledge"]
reason = "the core writes the answer before it lowers the acknowledge and keeps it until the next request, and the fabric reads it only once the synchronized acknowledge has fallen"

# outline, fixed at RTL freeze: 53% starting utilization at TAPS = 9 (run place 1)
[[goal]]
figure = "die_width_um"
min = 269.995
max = 270.005

[[goal]]
figure = "die_height_um"
min = 122.035
max = 122.045

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"

# ECO 3 in metal on release 1.4's final database
[frozen]
start = "build/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The check holds the layers listed here, the ones that the routed change
# does not touch.
layers = ["M7", "V6", "M8", "V7", "M9", "V8"]
reason = "ECO 3 mends the slots in use and the command holding registers' load in metal: four spare NOR2 gates take the starting frame id's record out of the slots in use, one gate input of the holding registers' clock-gate enable moves from hresetn onto a spare module's tie net, and only the nets whose pins changed are routed again, with every cell and the fill in place"

# ECO 3 targets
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

# Slack may fall at most 5 ps below release 1.4's release run (run signoff
# 15; the functional SS setup figure is exact, the others to 0.1 ps), and
# never below zero: hold at FF was +1.2 ps there
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040778

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0171

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.1833

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0085

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.2512

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.3663

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0171

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.5346

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0085

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.6221

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0
