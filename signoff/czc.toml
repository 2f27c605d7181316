# Sign-off configuration of the CZC macro; the limits come from the specification
include = "signoff/czc.limits.toml"
design = "design.json"
patience = 4

# a trial can point the layout checks at an earlier database with -D stage=3_3_detail
[vars]
stage = "6_final"

[files]
synth = "build/czc/1_synth.v"
odb = "build/czc/$stage.odb"
gds = "build/czc/6_final.gds"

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

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL only declares the scan ports"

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
