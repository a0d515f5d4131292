# ecc_channel floorplan and scan targets, held by flow/check_floorplan.tcl

# Cells, taps and macros over the core: 48% at the end of the flow. Placement
# leaves room for the tree and hold buffers, so it may sit up to 8 points lower.
set utilization_target 48.0
set utilization_allowance 8.0

# Pin sides; the first pattern that matches a port decides
set pin_sides {
  {in_* south} {out_* north} {log_* west}
  {cfg_mode* south} {cnt_* south} {protocol_flags* south} {mbist_* south}
  {scan_* south} {rst_n south} {clk south}
}
# Ports whose pins must lie inside a reserved band
set band_ports {log_*}

# Macro row: lower edge at 52% of the height, bank 0 west and bank 1 east,
# mirrored pairs facing a shared pin channel. The plan's 55% put the row's
# top edge inside the upper M6 band and left the strip north of it too
# small (run b15).
set macro_row_fraction 0.52
set macro_row_tolerance 0.02
set macro_orientations {0 MY 1 R0 2 MY 3 R0}
set minimum_pin_channel 8.0

# Reserved M6 bands: a third of the height, free of the level's own M6
set band_share 0.3333
set band_share_tolerance 0.01

# Scan
set scan_chain_count 8
set scan_length_spread 2

# Highest layers, as the limits give them
set limits_file signoff/ecc_channel.limits.toml
