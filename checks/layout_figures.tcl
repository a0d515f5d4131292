# Figures of one level's database for checks/targets.py
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area {box} {
  global dbu
  expr {[$box dx] / $dbu * [$box dy] / $dbu}
}

set core [$block getCoreArea]
puts [format "FIGURE core_area_um2 %.3f" [area $core]]

# Fill and decap cells are physical only and count in no share
set counts [dict create R 0 L 0 SL 0 other 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    set box [$inst getBBox]
    puts [format "BLOCK %s %s %.3f %.3f %.3f %.3f" [$inst getName] $name \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $size}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
}
dict for {vt count} $counts {
  puts "FIGURE cells_$vt $count"
}
puts [format "FIGURE cell_area_um2 %.3f" $cell_area]
puts [format "FIGURE tap_area_um2 %.3f" $tap_area]
puts [format "FIGURE macro_area_um2 %.3f" $macro_area]
