# Port-register skew across the partition boundaries, flat, at one corner of
# the functional mode
source [file join [file dirname [info script]] flat_load.tcl]

if {![llength $partitions]} {
  refuse "port skew needs the top and its partitions"
}
set corner [setting FLAT_CORNER SS]
load_flat func $corner

# A dry run has ideal clocks unless asked otherwise
if {[setting FLAT_CLOCKS propagated] eq "ideal"} {
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

# Planted: 1 ns on the clock buffers at one partition's clock pin, so that
# its registers stand out whatever the real skew
set planted [setting PORT_SKEW_PLANT ""]
if {$planted ne ""} {
  foreach pin [get_pins -of_objects [get_nets $planted/clk] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    set driven [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set_assigned_delay -cell -from $pin -to $driven 1000
    puts "plant: 1000 ps from [get_full_name $pin] to [get_full_name $driven]"
  }
}

port_skew $corner
