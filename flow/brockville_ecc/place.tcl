# brockville_ecc placement and scan settings

set place_density 0.60
# The error log's places, arbiter state and credit flops next to the log
# macros; left free they drift east towards the channels and the write path
# to the macros misses. The pipeline stages get no guide: a fence around them
# strands their reset logic outside it.
set placement_regions {
  {error_log_places {{^u_error_log\.place_} {^u_error_log\.last_channel} {^channel_log_ready}} {20.16 63.72 28.08 86.4}}
}

set free_test_ports {scan_en}

# The top's own eight chains are on scan_in[39:32] and scan_out[39:32]. The
# reset synchronizers' first stages are stitched just ahead of their second.
set scan_chain_ports {}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend scan_chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_first_stages {reset_sync\.stage\\?\[0\\?\]}

# Every chain starts and ends at the edge of the scan pins
set scan_pin_edge west

set max_fanout 24
set setup_margin 10
