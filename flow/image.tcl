# Dumps a stage's instances by kind, for flow/image.py

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl

set stage $::env(STAGE)
read_db $out/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $out/images
set handle [open $out/images/$stage.txt w]

set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach band $m6_bands {
  puts $handle [format "band 0 %.3f %.3f %.3f" [lindex $band 0] [expr {[$die xMax] / $dbu}] [lindex $band 1]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $handle [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
close $handle
