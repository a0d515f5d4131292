# brockville_ecc floorplan and scan targets, held by flow/check_floorplan.tcl

# The top is mostly partitions; its own rows stay below this share in total
set utilization_target 90.0
set utilization_allowance 90.0

# The partitions' chains (scan_in and scan_out 0 to 31) come in under their
# partition, the top's own (32 to 39) on the west edge
set pin_sides {
  {ing_* south} {egr_* north} {axi_* west} {rst_axi_n west} {test_mode west}
  {scan_en west} {scan_in\[3\[2-9\]\] west} {scan_out\[3\[2-9\]\] west} {scan_* south}
  {clk south} {rst_core_n south}
}
set band_ports {}

# Partitions in one row, channels at most 12 um; log macros face east
set partition_orientation R0
set maximum_channel 12.0
set log_macro_orientation MY

set band_share 0.0
set band_share_tolerance 0.0

set scan_chain_count 8
set scan_length_spread 2
set scan_first_stages {reset_sync\.stage\\?\[0\\?\]}

set limits_file signoff/brockville_ecc.limits.toml
