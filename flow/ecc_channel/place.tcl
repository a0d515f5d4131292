# ecc_channel placement and scan settings

# Target density of global placement; the core is sized for 48% at the end
set place_density 0.60

# The output FIFO's head registers stand in the strip north of the macro row,
# next to the egress pins. The placer takes the rest of the FIFO and the
# release logic where their wires are shortest: held north as well, they
# overflowed global routing there.
set north_strip [list $core_margin [expr {$macro_row_y + $macro_height + $macro_halo}] \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set placement_regions [list [list north {^out_lane} $north_strip]]

# Scan_en is free in the flow, so that it gets its buffer tree and the shift
# paths are repaired with the rest; the sign-off modes fix it by case analysis
set free_test_ports {scan_en}

# Eight chains on scan_in[7:0] and scan_out[7:0]; no synchronizers here
set scan_chain_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_first_stages ""

# Every chain starts and ends at the edge of the scan pins
set scan_pin_edge south

# Repair: a fanout bound for the wide nets, and setup repair against the
# ideal clock with a little margin for the tree
set max_fanout 24
set setup_margin 10
