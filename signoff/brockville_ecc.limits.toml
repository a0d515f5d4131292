# Brockville-ECC top level: four ecc_channel partitions, the ingress and
# egress registers, the register file, counters, error log and memory BIST
kind = "block"
kit = "asap7"

# The top's own cells, partitions aside: about 15,000 planned, bar at twice that
cells = 30000

[limits]
# 2.25% of the 3% budget at 1.25 times the power-virus current, which is
# 1.8% at the workload's own current (static drop scales with current)
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Specification's estimate for each error-log macro at the power-virus load
macro_mw = { fakeram_256x64 = 2.5 }

[timing]
# The reset inputs' bound into their synchronizers: one core period
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, against the mean clock arrival at the port registers.
# Ingress: the memory controllers sit next to the south edge
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Egress to the fabric on the north edge
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# AXI4-Lite, timed against axi_clk; the master is far away
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scan ports in every mode, as a share of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func", "scan_shift", "scan_capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Every other port in the test modes, driven by the tester at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Clocks, resets and test_mode in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "scan_shift", "scan_capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Sustained throughput of the power-virus workload, all four channels:
# two 32-byte granules per cycle per channel at 1.0 GHz is 256 GB/s
[[goal]]
figure = "bench_egress_gbps"
min = 254.0

# Head-of-line latency from ingress pins to egress pins, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline at RTL freeze: 620.35 x 168.48 um, four partitions in a row with
# channels under 12 um, about 7:2 along the PHY
[[goal]]
figure = "die_area_um2"
max = 104517
