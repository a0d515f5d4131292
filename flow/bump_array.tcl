# The top's bump array, read by flow/bumps.tcl and flow/grid_description.tcl:
# 16 um pads at the specification's 50 um pitch.
#
# The array is centred on the die with as many whole pads as fit. Anchored
# half a pitch from the lower-left corner, it left the north and east edges
# 43 and 45 um beyond its last row and column, the worst places for the
# strips' cells. Centred, a row runs through each strip and a column lies
# 10 um inside each end.
#
# VDD where column plus row is odd, which puts a VDD bump in the north-east
# corner. The other parity read about 0.4 mV more at the worst pin.

set bump_pitch 50.0
set pad_size 16.0

# The pads of a die of width by height um, as {column row x y net}
proc bump_pads {width height} {
  global bump_pitch pad_size
  set columns [expr {int(floor(($width - $pad_size) / $bump_pitch)) + 1}]
  set rows [expr {int(floor(($height - $pad_size) / $bump_pitch)) + 1}]
  set x_first [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
  set y_first [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
  set pads {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend pads [list $column $row [expr {$x_first + $column * $bump_pitch}] [expr {$y_first + $row * $bump_pitch}] \
        [expr {($column + $row) % 2 ? "VDD" : "VSS"}]]
    }
  }
  return $pads
}
