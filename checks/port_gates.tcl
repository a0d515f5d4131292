# No input port may reach a clock gate's functional enable (ENA) in the same
# cycle. Reads one synthesized netlist with the kit's SS views and lists every
# port in the fan-in of any ENA pin.

source $::env(FLOW_DIR)/platform.tcl

foreach lib [concat [cell_libs SS {RVT LVT}] [macro_libs]] {
  read_liberty $lib
}
foreach lib [split [string trim $::env(EXTRA_LIBS)]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set gates [get_pins -hierarchical */ENA]
if {![llength $gates]} {
  puts "PORT GATES FAIL: no clock-gate enable found in $::env(NETLIST)"
  exit 1
}

set reached [dict create]
foreach pin $gates {
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      dict incr reached [get_full_name $start]
    }
  }
}
dict for {port count} $reached {
  puts "$::env(DESIGN): $port reaches $count clock-gate enables"
}
if {[dict size $reached]} {
  puts "PORT GATES FAIL: $::env(DESIGN): [dict size $reached] input ports reach clock-gate enables"
  exit 1
}
puts "PORT GATES PASS: $::env(DESIGN): [llength $gates] clock-gate enables, none in an input port's fan-in"
