# ============================================================================
# qpe.toml : sign-off configuration of the qpe block
# ============================================================================
include = "signoff/qpe.limits.toml"
design = "design.json"

# core_clk and cfg_clk come from one source, cfg_clk divided by 2
related_clocks = [["core_clk", "cfg_clk"]]

# The build folder of the run under judgement: -D build=build/NAME
[vars]
build = "build/qpe"

[files]
synth = "$build/synth/qpe.v"
def = "$build/final/qpe.def"
gds = "$build/final/qpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpe_shift.sdc"]

# The kit ships typical views of these macros; the models are the project's
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_out*", "scan_cfg_out*", "scan_pt_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan, and the chains are stitched after global placement"

# Resets enter through two-flop synchronizers in functional mode; in shift
# mode scan_mode bypasses them so that the tester drives the registers
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n", "pt_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "pt_rst_n"]
modes = ["shift"]
reason = "scan_mode routes each reset input past its synchronizer during test"
