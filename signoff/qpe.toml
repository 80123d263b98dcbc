# ============================================================================
# qpe.toml : sign-off configuration of the qpe block
# ============================================================================
include = "signoff/qpe.limits.toml"
design = "design.json"

# The constraint audit times each of the 2,396 port bits at SS in both
# modes, once before and once after the exceptions, at about 3 s a bit
# (run11: 482 bits in 26 minutes); that is about 4.5 hours
patience = 6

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

# Resets enter through two-flop synchronizers in functional mode. In shift
# mode scan_mode bypasses them and the shift constraints time the reset
# inputs as synchronous, so that mode has no crossing.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n", "pt_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, two-flop synchronizer in each domain"

# Every AXI4 transfer of the block is one 32-byte beat, so the burst fields
# are fixed; AXI4-Lite responses are OKAY or SLVERR, so bit 0 is 0
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arlen", "m_axi_arsize", "m_axi_awburst", "m_axi_awlen",
         "m_axi_awsize", "m_axi_wstrb", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "single-beat INCR transfers of 32 bytes, and AXI4-Lite responses of OKAY or SLVERR only"

# Reserved fields that the block ignores by specification
[[allow]]
what = "unread_input"
names = ["desc_data[114]", "plc_done_data[18]", "plc_done_data[19]", "plc_done_data[20]",
         "plc_done_data[21]", "plc_done_data[22]", "plc_done_data[23]", "plc_done_data[24]",
         "plc_done_data[25]", "plc_done_data[26]", "plc_done_data[27]", "plc_done_data[28]",
         "plc_done_data[29]", "plc_done_data[30]", "plc_done_data[31]",
         "m_axi_rdata[66]", "m_axi_rdata[67]",
         "m_axi_rdata[68]", "m_axi_rdata[69]", "m_axi_rdata[70]", "m_axi_rdata[71]",
         "m_axi_rdata[72]", "m_axi_rdata[73]", "m_axi_rdata[74]", "m_axi_rdata[75]",
         "m_axi_rdata[76]", "m_axi_rdata[77]", "m_axi_rdata[78]", "m_axi_rdata[79]",
         "m_axi_rdata[80]", "m_axi_rdata[81]", "m_axi_rdata[82]", "m_axi_rdata[83]",
         "m_axi_rdata[84]", "m_axi_rdata[85]", "m_axi_rdata[86]", "m_axi_rdata[87]",
         "m_axi_rdata[88]", "m_axi_rdata[89]", "m_axi_rdata[90]", "m_axi_rdata[91]",
         "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]", "m_axi_rdata[95]",
         "m_axi_rdata[96]", "m_axi_rdata[97]", "m_axi_rdata[98]", "m_axi_rdata[99]",
         "m_axi_rdata[100]", "m_axi_rdata[101]", "m_axi_rdata[102]", "m_axi_rdata[103]",
         "m_axi_rdata[104]", "m_axi_rdata[105]", "m_axi_rdata[106]", "m_axi_rdata[107]",
         "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]",
         "m_axi_rdata[112]", "m_axi_rdata[113]", "m_axi_rdata[114]", "m_axi_rdata[115]",
         "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]",
         "m_axi_rdata[120]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]",
         "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]"]
reason = "reserved bits: descriptor bit 114, placement-done bits 31:18, and bits 66 to 127 of the read beat: bytes 8 to 15 of a receive WQE, which the block overwrites with its own byte count and RQ index, and of a send WQE, whose opcode (bits 65:64) alone the block reads there"
