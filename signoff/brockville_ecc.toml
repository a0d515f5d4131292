# Brockville-ECC top level: four ecc_channel partitions and the top's own logic
include = ["signoff/brockville_ecc.limits.toml", "signoff/brockville_ecc.bumps.toml"]
design = "design.json"

# clk and axi_clk come from one source, with axi_clk's rising edges on clk's
related_clocks = [["clk", "axi_clk"]]

# The routed partition's hand-off views; CI's early check reads the placed
# partition's from build/ecc_channel/views
[vars]
partition_views = "build/ecc_channel/handoff"

# The final database is the ECO stage's. The stage has its own input and
# output extracted with -D database=...
database = "build/brockville_ecc/9_eco.odb"

[files]
synth = "build/brockville_ecc/1_synth.v"
odb = "$database"
gds = "build/brockville_ecc/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/brockville_ecc.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/brockville_ecc.scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/brockville_ecc.scan_capture.sdc"]

# The partition, hardened once and placed four times
[[macro]]
name = "ecc_channel"
lef = "$partition_views/ecc_channel.lef"
gds = "build/ecc_channel/9_eco.gds"
lib = { slow = "$partition_views/ecc_channel_SS.lib", typical = "$partition_views/ecc_channel_TT.lib", fast = "$partition_views/ecc_channel_FF.lib" }

# The kit's models of both memories have the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement; the RTL ties scan_out[39:32] low"

# Resets: both pins are asynchronous and each enters a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own clock domain"

# In test mode the synchronizers are bypassed and the tester drives the
# resets in step with clk
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizers; the tester holds the resets steady around each clk edge"

# AXI4-Lite: registers are word aligned, every writable field lies in bits
# 15:0, and the slave answers OKAY or SLVERR only
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "address bits 1:0 are ignored as the interface states, and no register has a writable bit above 15, so the upper data and strobe bits go unread"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of both responses is 0"
