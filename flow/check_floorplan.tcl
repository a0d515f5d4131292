# Holds a placed level and its flow settings to the floorplan and scan targets.
# Reads CHECK_DB (default: the level's 5_place.odb) and exits 1 on any failure.

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl
source $level_dir/route.tcl
source $level_dir/checks.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/5_place.odb"}]
if {![file exists $db_file]} {
  puts "FAIL  database              $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {$value / $::dbu}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {shape} {
  list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization <= $utilization_target && $utilization >= $utilization_target - $utilization_allowance}] \
  [format "%.1f%% (target %.1f%%, placement from %.1f%%)" $utilization $utilization_target [expr {$utilization_target - $utilization_allowance}]]

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# SLVT is kept for repair, at most 28% of the cells
set slvt 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [[$cell getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max([llength $cells], 1)}]
result slvt_share [expr {$share <= 28.0}] [format "%.1f%% of %d cells" $share [llength $cells]]

# Keep-outs: no cell inside a macro's halo
set intruders 0
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
    [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
  foreach cell $cells {
    if {[overlaps [box_of [$cell getBBox]] $keep_out]} {
      incr intruders
    }
  }
}
result halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pins: each port on its side, log ports inside a band, buses in bit order
proc edge_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  if {$y0 <= [um [$die yMin]] + 0.001} { return south }
  if {$y1 >= [um [$die yMax]] - 0.001} { return north }
  if {$x0 <= [um [$die xMin]] + 0.001} { return west }
  if {$x1 >= [um [$die xMax]] - 0.001} { return east }
  return inside
}
set wrong_side {}
set outside_band {}
set pin_boxes {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_side "$name:none"
    continue
  }
  set box [box_of [[lindex $pins 0] getBBox]]
  foreach shape [[lindex $pins 0] getBoxes] {
    set shape_box [box_of $shape]
    lappend pin_boxes [list "[[$shape getTechLayer] getName] [edge_of $box]" {*}$shape_box]
  }
  set edge [edge_of $box]
  set expected ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  if {$edge ne $expected} {
    lappend wrong_side "$name:$edge"
  }
  foreach pattern $band_ports {
    if {[string match $pattern $name]} {
      set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
      set inside 0
      foreach band $m6_bands {
        if {$centre > [lindex $band 0] && $centre < [lindex $band 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside_band $name
      }
    }
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set along [expr {$edge in {south north} ? ([lindex $box 0] + [lindex $box 2]) / 2 : ([lindex $box 1] + [lindex $box 3]) / 2}]
    dict lappend buses "$base $edge" [list $bit $along]
  }
}
set spacing_faults 0
foreach group [lsort -unique [lmap entry $pin_boxes { lindex $entry 0 }]] {
  set along [expr {[lindex $group 1] in {west east} ? 1 : 0}]
  set boxes [lsort -real -index $along [lmap entry $pin_boxes { expr {[lindex $entry 0] eq $group ? [lrange $entry 1 end] : [continue]} }]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $index] bx0 by0 bx1 by1
    set apart [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$apart < 0.024} {
      incr spacing_faults
    }
  }
}
result pin_spacing [expr {$spacing_faults == 0}] "$spacing_faults pairs of pins on one layer closer than 0.024 um"
result pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] ports off their side [lrange $wrong_side 0 5]"
if {[llength $band_ports]} {
  result log_pins_in_bands [expr {![llength $outside_band]}] "[llength $outside_band] outside the bands [lrange $outside_band 0 5]"
}
set disordered {}
dict for {base bits} $buses {
  set previous ""
  foreach pair [lsort -integer -index 0 $bits] {
    if {$previous ne "" && [lindex $pair 1] <= $previous} {
      lappend disordered $base
      break
    }
    set previous [lindex $pair 1]
  }
}
result pin_order [expr {![llength $disordered]}] "[dict size $buses] buses, [llength $disordered] out of bit order [lrange $disordered 0 5]"

# Macros
set die_width_um [um [$die xMax]]
set die_height_um [um [$die yMax]]
if {[info exists macro_row_fraction]} {
  set problems {}
  set rows {}
  set placed [dict create]
  foreach macro $macros {
    if {![regexp $macro_path [$macro getName] -> bank index]} {
      lappend problems "[$macro getName]:unknown"
      continue
    }
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    lappend rows $y0
    dict set placed $bank,$index [list $x0 $x1 [$macro getOrient]]
    if {[$macro getOrient] ne [dict get $macro_orientations $index]} {
      lappend problems "[$macro getName]:[$macro getOrient]"
    }
    if {($bank == 0) != (($x0 + $x1) / 2 < $die_width_um / 2)} {
      lappend problems "[$macro getName]:wrong half"
    }
  }
  set row_low [tcl::mathfunc::min {*}$rows]
  if {[tcl::mathfunc::max {*}$rows] - $row_low > 0.001} {
    lappend problems "not one row"
  }
  if {abs($row_low / $die_height_um - $macro_row_fraction) > $macro_row_tolerance} {
    lappend problems [format "row at %.1f%% of the height" [expr {100 * $row_low / $die_height_um}]]
  }
  foreach bank {0 1} {
    foreach pair {{0 1} {2 3}} {
      lassign $pair west east
      if {![dict exists $placed $bank,$west] || ![dict exists $placed $bank,$east]} {
        lappend problems "bank $bank pair $pair missing"
        continue
      }
      set channel [expr {[lindex [dict get $placed $bank,$east] 0] - [lindex [dict get $placed $bank,$west] 1]}]
      if {$channel < $minimum_pin_channel} {
        lappend problems [format "bank %d pair %s channel %.2f um" $bank $pair $channel]
      }
    }
  }
  result macros [expr {![llength $problems]}] "[llength $macros] macros, problems: [lrange $problems 0 5]"
}
if {[info exists partition_orientation]} {
  set problems {}
  set row {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    if {$master eq "ecc_channel"} {
      lappend row [list $x0 $x1 $y0]
      if {[$macro getOrient] ne $partition_orientation} {
        lappend problems "[$macro getName]:[$macro getOrient]"
      }
    } elseif {[$macro getOrient] ne $log_macro_orientation} {
      lappend problems "[$macro getName]:[$macro getOrient]"
    }
  }
  set row [lsort -real -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set channel [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]
    if {$channel > $maximum_channel + 0.001 || [lindex $row $index 2] != [lindex $row 0 2]} {
      lappend problems [format "channel %d: %.3f um" $index $channel]
    }
  }
  result macros [expr {![llength $problems] && [llength $row] == 4}] "[llength $row] partitions, problems: [lrange $problems 0 5]"
}

# Reserved bands: their share, an M6 obstruction across each, and no M6
# supply shape inside one
if {[llength $m6_bands]} {
  set share 0.0
  set uncovered 0
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq "M6"} {
      lappend obstructions [box_of $shape]
    }
  }
  foreach band $m6_bands {
    lassign $band low high
    set share [expr {$share + ($high - $low) / $die_height_um}]
    set covered 0
    foreach box $obstructions {
      lassign $box x0 y0 x1 y1
      if {$x0 <= 0.001 && $x1 >= $die_width_um - 0.001 && $y0 <= $low + 0.001 && $y1 >= $high - 0.001} {
        set covered 1
      }
    }
    if {!$covered} {
      incr uncovered
    }
  }
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
        foreach band $m6_bands {
          if {[overlaps [box_of $shape] [list 0 [lindex $band 0] $die_width_um [lindex $band 1]]]} {
            incr straps
          }
        }
      }
    }
  }
  result bands [expr {abs($share - $band_share) <= $band_share_tolerance && $uncovered == 0 && $straps == 0}] \
    [format "%.1f%% of the height, %d bands without an obstruction, %d M6 straps inside" [expr {100 * $share}] $uncovered $straps]
}

# Routing layers of the flow against the limits
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer
set highest_signal [lindex [split $signal_layers -] 1]
set highest_clock [lindex [split $clock_layers -] 1]
set highest_supply M1
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $highest_supply 1 end]} {
        set highest_supply $layer
      }
    }
  }
}
set layer_number {apply {{layer} { string range $layer 1 end }}}
result routing_layers [expr {[{*}$layer_number $highest_signal] <= [{*}$layer_number $top_layer] &&
  [{*}$layer_number $highest_clock] <= [{*}$layer_number $top_layer] &&
  [{*}$layer_number $highest_supply] <= [{*}$layer_number $top_supply_layer]}] \
  "signals to $highest_signal, clock to $highest_clock, supplies to $highest_supply (limits $top_layer, $top_supply_layer)"

# Scan chains, traced from each scan_in port along SI and QN
proc driver_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list other $master]
    }
    set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
  }
  return {}
}

set flops {}
set next [dict create]
set heads [dict create]
set floating 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  lassign [driver_flop [$inst findITerm SI]] kind source
  switch $kind {
    flop { dict set next [$source getName] $inst }
    port { dict set heads $source $inst }
    default { incr floating }
  }
}
set lengths {}
set chained 0
set bad_ends {}
dict for {port head} $heads {
  set length 0
  set flop $head
  while {1} {
    incr length
    set name [$flop getName]
    if {![dict exists $next $name]} break
    set flop [dict get $next $name]
    if {$length > [llength $flops]} break
  }
  if {[info exists scan_first_stages] && [regexp $scan_first_stages [$flop getName]]} {
    lappend bad_ends [$flop getName]
  }
  lappend lengths $length
  incr chained $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result scan_chains [expr {[llength $lengths] == $scan_chain_count && $chained == [llength $flops] && $floating == 0 &&
  $spread >= 0 && $spread <= $scan_length_spread && ![llength $bad_ends]}] \
  "[llength $lengths] chains of [lsort -integer $lengths], [expr {[llength $flops] - $chained}] flops outside, $floating SI open, ends on a first stage: [llength $bad_ends]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failing checks in $db_file"
exit [expr {$failures ? 1 : 0}]
