# Brockville-ECC partition: one HBM4 channel (two pseudo-channels)
kind = "block"
kit = "asap7"

# Planned size is about 26,000 cells; the bar is twice that, since
# synthesis settings alone move the count by half.
cells = 52000

[limits]
# 3% per rail at 1.25 times the power-virus current, shared between the
# levels: 0.75% here and 2.25% at the top. Static drop scales with current,
# so the bar at the workload's own current is 0.75 / 1.25 = 0.6%.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Specification's estimate at the power-virus load (both ports every cycle),
# added to the kit's Liberty figure, which carries no switching energy.
macro_mw = { fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 133.92 um square, from the 48% utilization
[[goal]]
figure = "die_area_um2"
max = 17935
