# Brockville-ECC partition: one HBM4 channel
include = "signoff/ecc_channel.limits.toml"
design = "designs/ecc_channel.json"

# The final database is the ECO stage's. The stage has its own input and
# output extracted with -D database=...
[vars]
database = "build/ecc_channel/9_eco.odb"

[files]
synth = "build/ecc_channel/1_synth.v"
odb = "$database"
gds = "build/ecc_channel/9_eco.gds"

# Port budgets, against the mean clock arrival at the port registers. The
# partition keeps half of the cycle each way, as a share of the period so
# that one entry serves the test modes too.
# The log ports face the top's channel registers: 30% inside.
[[timing.port]]
name = ["log_ready"]
input_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["log_valid", "log_record*"]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port, from and to the top's registers
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/ecc_channel.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ecc_channel.scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ecc_channel.scan_capture.sdc"]

# The kit's register-file model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, by placement; the RTL ties scan_out low"

# With ENTRIES = 128 every tag is below 128, so bit 7 of both egress tags is
# tied low; the ports keep the interface's 8-bit tags
[[allow]]
what = "constant_output"
names = ["out_lane0_tag[7]", "out_lane1_tag[7]"]
reason = "ENTRIES = 128 leaves bit 7 of every released tag at 0; the egress tags keep the interface's 8 bits"
