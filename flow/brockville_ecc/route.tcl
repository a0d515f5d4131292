# brockville_ecc routing settings: signals up to M7, supplies on M8 and M9

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

set route_setup_margin 20

# Partitions in the way. Global routing finds no M7 capacity over a
# partition outside its bands, and its maze search keeps to a net's own
# bounding box, so six nets from strip to strip stayed straight across and
# overflowed (942, runs t10 to t12). M7 is closed there for signals, and the
# sinks across a partition from their driver move behind a buffer in the
# nearest channel, which an L-shaped route along the strip reaches.
set crossing_buffers {SIGNAL BUFx12f_ASAP7_75t_R CLOCK BUFx12_ASAP7_75t_L}

# The halos beside a partition's west and east edges (1.08 um, no rows) are
# closed on M2 and M3. In runs r2 and r2a the router ran a net from the south
# strip up the gap between the west region and u_channel0, and its M2 jog
# off that M3 stood 13 nm from the partition's obstruction, a marker that
# routing the net again did not clear.
set halo_layers {M2 M3}

proc level_route_obstructions {} {
  global partition_size partition_bands strip die_height west_region partition_channel crossing_buffers
  global macro_halo halo_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[$block getTech] findLayer M7]
  set top [expr {$strip + $partition_size}]
  set lefts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_channel"} continue
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    lappend lefts $x
    set low $strip
    foreach band [concat $partition_bands [list [list $top $top]]] {
      odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($x + $partition_size) * $dbu)}] [expr {round([lindex $band 0] * $dbu)}]
      set low [lindex $band 1]
    }
    foreach layer $halo_layers {
      foreach left [list [expr {$x - $macro_halo}] [expr {$x + $partition_size}]] {
        odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
          [expr {round($left * $dbu)}] [expr {round($strip * $dbu)}] \
          [expr {round(($left + $macro_halo) * $dbu)}] [expr {round($top * $dbu)}]
      }
    }
  }

  # Channel centres, the west region's east edge first
  set channels [list [expr {$west_region - 2.0}]]
  for {set index 1} {$index < 4} {incr index} {
    lappend channels [expr {$west_region + $index * ($partition_size + $partition_channel) - $partition_channel / 2}]
  }
  set middle [expr {round($die_height / 2 * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_y [expr {$driver_y / double($dbu)}]
    if {$driver_y > $strip && $driver_y < $top} continue
    set far {}
    set sum_x 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      set y [expr {$y / double($dbu)}]
      if {($driver_y <= $strip && $y >= $top) || ($driver_y >= $top && $y <= $strip)} {
        lappend far $iterm
        incr sum_x $x
      }
    }
    if {![llength $far]} continue

    # A net whose bounding box takes in a channel can go round already
    set xs [concat [list $driver_x] [lmap iterm [$net getITerms] { lindex [[$iterm getInst] getLocation] 0 }]]
    set low_x [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
    set high_x [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
    set inside 0
    foreach left $lefts {
      if {$low_x >= $left && $high_x <= $left + $partition_size} {
        set inside 1
      }
    }
    if {!$inside} continue
    set far_x [expr {$sum_x / double([llength $far]) / $dbu}]
    set channel [lindex [lsort -real -index 1 [lmap centre $channels { list $centre [expr {abs($centre - $far_x) + abs($centre - $driver_x / double($dbu))}] }]] 0 0]
    set master [[ord::get_db] findMaster [dict get $crossing_buffers [$net getSigType]]]
    set buffer [odb::dbInst_create $block $master crossing_$count]
    set output [odb::dbNet_create $block crossing_${count}_net]
    $output setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {round($channel * $dbu) - [$master getWidth] / 2}] $middle
    $buffer setPlacementStatus PLACED
    incr count
  }
  detailed_placement
  global_connect
  puts "crossing buffers: $count"
}

# Flat timing across the hierarchy counts the test inputs' budgets from the
# mean clock arrival of both levels' registers, which lay 1.9 ps before the
# top's own at FF in the scan modes (hold -0.4 ps flat on scan_in[34] in run
# r1, where the top alone met it by 1.5 ps). The ECO's hold repair in the
# test modes takes the inputs' minimum delay this much lower.
set eco_test_input_margin 5

# The scan inputs take 16 ps. Those of the partitions' chains end at a
# partition's pin, whose hold arc in the partition's timing model is about
# 6 ps kinder than the flat path, and the flat mean lay 7 ps before the top's
# at FF: flat timing read -1.4 ps on scan_in[23] into u_channel2 in run r5,
# where the top alone read +12.7 ps
set eco_scan_input_margin 16
