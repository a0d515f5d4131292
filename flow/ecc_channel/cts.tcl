# ecc_channel clock tree and post-tree repair settings

# LVT clock buffers, BUFx12 at the root
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30
set clock_root_nets {clk}
set clock_mux_ports {}
set partition_masters {}

# The register files are taken off the tree builder and hung on the register
# tree afterwards, through a buffer of their own on the nearest leaf net
set macro_clock_pins {wclk rclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L

# Output buffers further from their pin move next to it (um). At 10 um the
# 620 egress buffers piled up along the north edge and 536 found no legal
# site (run b16).
set port_buffer_distance 50

# Repair margins after the tree. Extraction gave the output buffers' nets more
# load than the estimates, and 16 pins missed the slew limit at SS.
set cts_setup_margin 10
# Five hold paths missed by up to 1.6 ps at FF on extracted parasitics with
# a margin of 6 ps (run b15)
set cts_hold_margin 10
set hold_buffer_percent 20
set repair_slew_margin 20
set repair_cap_margin 20

# Clock gate clones, one for each cluster of nearby registers
set gate_cluster_size 24
set gate_cluster_diameter 20
set gate_clone_master ICGx5_ASAP7_75t_L

# A gate's enable reaches its clones through a buffer for each group
set enable_group_size 8
set enable_buffer BUFx6f_ASAP7_75t_L

# No port reaches a clock-gate enable in the same cycle (out_ready lands on
# a flop first), so no port's cone is gathered or rebuilt, and no gate's
# clones are clocked late
set gate_enable_ports {}
set port_cone_depth 10
set late_select_ports {}
array set late_cells {
  inverter INVx3_ASAP7_75t_L select AO22x2_ASAP7_75t_L
  and AND2x2_ASAP7_75t_L or OR2x2_ASAP7_75t_L
}
set gate_delay_buffer BUFx2_ASAP7_75t_R
set gate_delays {}
