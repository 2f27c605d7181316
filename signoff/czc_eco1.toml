# Sign-off configuration of the ECO 1 block (release 1.2); the limits are the base's
include = "signoff/czc.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

# a trial can point the layout checks at an earlier database with -D stage=3_3_detail,
# or at a copy of the build with -D build=FOLDER
[vars]
stage = "6_final"
build = "build/eco1"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/czc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/czc_shift.sdc"]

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

# tall frame and angle range flag
# design.json already holds the twelve runs that a bench may have, so the
# 2,562-row frame that reaches the gain-row clamp and the ANGLE_RANGE cases run as
# a second bench of the same top. They count for coverage and mutants, but not
# at a release.
[[extra_bench]]
top = "czc_tb"
files = ["build/eco1/src/tb/czc_tb_driver.sv", "build/eco1/src/tb/czc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gain_clamp +seed=13", "+test=angle_range +seed=14"]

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
from = ["u_command.core_ready", "u_command.any_frame_active", "u_command.sticky_early_sof", "u_command.sticky_long_frame", "u_command.sticky_framing", "u_command.sticky_angle_range"]
to = ["u_fabric.u_status_sync.first_stage"]
reason = "each status bit is an independent flag from its own clk register, and no fabric logic decodes two of them together, so a two-stage czc_sync per bit on hclk is enough (a STATUS read may show one bit a cycle before another)"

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

# ECO 1 on release 1.1's final database
[frozen]
start = "build/czc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # The cells of the old cones of ahb_hrdata[0], [1] and [5] (the ID and
    # STATUS read data) that nothing else used: the ECO stage removes them
    # when the new cones take those registers' inputs.
    "_61982_", "_61983_", "_61984_", "_61985_",
    "_61986_", "_61987_", "_61989_", "_61990_",
    "_61991_", "_61992_", "_61993_", "_61994_",
    "_61995_", "_61996_", "_61997_", "_62057_",
    "_62058_", "_62059_", "_62062_", "_62063_",
    "_62064_", "_62065_", "_62066_", "_62068_",
    "_62069_", "_62070_", "_62071_", "_62072_",
    "_62073_", "_62074_", "_62075_", "_62076_",
    "_62077_", "_62078_", "_62079_", "_62080_",
    "_62081_", "_62082_", "_62083_", "_62084_",
    "_62087_", "_62090_", "_62091_", "_62092_",
    "_62093_", "_62094_", "_62095_", "_62096_",
    "_62097_", "_62098_",
    # The four new registers, each a new sink on an existing clock leaf
    "event_angle_range$_SDFF_PP0_", "u_command.sticky_angle_range$_SDFF_PP0_",
    "u_fabric.status[5]$_DFF_P_", "u_fabric.u_status_sync.first_stage[5]$_DFF_P_",
]
reason = "ECO 1 adds the angle range flag as an all-layer change: the changed cones are copied in, new cells go into free sites, no release 1.1 cell moves, and only the cells listed here leave or join"

# ECO 1 targets (specification, ECO 1 targets)
# The changed cones hold 376 cells in the patched synthesis (the ECO stage's
# cone report), so at most 752 may be added.
[[goal]]
figure = "cells_added"
max = 752

[[goal]]
figure = "cells_moved"
max = 0

# Slack may fall at most 5 ps below release 1.1's release run (run signoff 10)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.013111

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.013604

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.178963

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.010308

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.233852

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.000876

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.365061

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.013604

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.544135

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.010308

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.64133

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.000876
