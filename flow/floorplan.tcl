# Floorplan: die and rows, macros, reserved bands, taps and pins

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl

load_stage 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
place_level_macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Reserved M6 bands: a routing obstruction across the die keeps the
# level's own wires out, and the power grid leaves them free as well
set m6 [[$block getTech] findLayer M6]
foreach band $m6_bands {
  lassign $band low high
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($high * $dbu)}]
}

# Taps at the kit's distance; rows stop a halo short of every macro
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc port_bits {item} {
  set block [ord::get_db_block]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name first last]} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[$block findBTerm $item] ne "NULL"} {
    return [list $item]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $item]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port matches $item"
  }
  return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

# One group of pins, centred at a coordinate along its edge, on every
# tracks-th track of the edge's layer
proc place_pin_group {edge centre items tracks} {
  set names [concat {*}[lmap item $items { port_bits $item }]]
  set pitch [expr {0.048 * $tracks}]
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]
  set position $first
  foreach name $names {
    place_edge_pin $name $edge $position
    set position [expr {$position + $pitch}]
  }
  return [list $first [expr {$position - $pitch}]]
}

# A pin on the die edge at a coordinate along it
proc place_edge_pin {name edge position} {
  global die_width die_height
  set layer [expr {$edge eq "west" || $edge eq "east" ? "M4" : "M5"}]
  set size [expr {$layer eq "M4" ? {0.192 0.024} : {0.024 0.192}}]
  set inset 0.096
  switch $edge {
    south { set location [list $position $inset] }
    north { set location [list $position [expr {$die_height - $inset}]] }
    west { set location [list $inset $position] }
    east { set location [list [expr {$die_width - $inset}] $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

set pin_report [open $out/reports/pins.txt w]
place_level_pins $pin_report
close $pin_report

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 19]"
}

report_design_area
save_stage 3_floorplan
