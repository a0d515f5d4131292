# Static drop of one rail of the top, with each partition's current drawn at
# its own M6 supply pins instead of at one node

set net $::env(IR_NET)
set work $::env(IR_WORK)
read_db $::env(IR_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set supply [$block findNet $net]
if {$supply eq "NULL"} {
  error "no net $net in $::env(IR_ODB)"
}

# The kit gives M8 and M9 no resistance. We take sign-off's 0.4 ohm a square
# on both. No Liberty is read, so set_layer_rc counts in ohms per metre of a
# minimum-width wire.
foreach name {M8 M9} {
  set width [expr {[[[$db getTech] findLayer $name] getWidth] * 1e-9}]
  set_layer_rc -layer $name -resistance [expr {$::env(IR_MESH_OHM_SQ) / $width}]
}

# Sink cell: one M6 pin square over the strap's width, read from a LEF so
# that OpenSTA's network knows the master
set use [expr {[$supply getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
set stream [open $work/ir_sink_$net.lef w]
puts $stream "VERSION 5.8 ;
MACRO ir_sink_$net
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.288 BY 0.288 ;
  PIN $net
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.288 0.288 ;
    END
  END $net
END ir_sink_$net
END LIBRARY"
close $stream
read_lef $work/ir_sink_$net.lef
set sink [$db findMaster ir_sink_$net]

# Partition shares: x y amperes per line, in the partition's own coordinates
set shares {}
set stream [open $::env(IR_SHARES)]
while {[gets $stream line] >= 0} {
  lappend shares $line
}
close $stream

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# One sink on the strap at each of the partition's M5 crossings
set sinks 0
set partitions 0
set dbu [$block getDbUnitsPerMicron]
set offset [expr {[$sink getWidth] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(IR_PARTITION)} continue
  incr partitions
  set_pdnsim_inst_power -inst [escaped [$inst getName]] -power 0
  set transform [$inst getTransform]
  set index 0
  foreach share $shares {
    lassign $share x y amperes
    set point [odb::new_Point [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    $transform apply $point
    set tap [odb::dbInst_create $block $sink "ir_sink/[$inst getName]/[incr index]"]
    $tap setLocation [expr {[$point getX] - $offset}] [expr {[$point getY] - $offset}]
    $tap setPlacementStatus FIRM
    [$tap findITerm $net] connect $supply
    set_pdnsim_inst_power -inst [escaped [$tap getName]] -power [expr {$amperes * $::env(IR_SUPPLY)}]
    incr sinks
  }
}
if {$partitions == 0} {
  error "no instance of $::env(IR_PARTITION)"
}

# The top's own cells at sign-off's power
set stream [open $::env(IR_POWER)]
set rows 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  set_pdnsim_inst_power -inst [escaped $name] -power $watts
  incr rows
}
close $stream
set own [expr {[llength [$block getInsts]] - $partitions - $sinks}]
if {$rows != $own} {
  error "power for $rows instances, the top has $own of its own"
}
puts "sinks: $sinks on $partitions partitions, power for $rows instances"

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $net -vsrc $::env(IR_SOURCES) -voltage_file $work/$net.voltage.csv
puts "IR SPREAD DONE $net"
