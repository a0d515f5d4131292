# Power grid of a level's final database as JSON: straps, vias, supply pins,
# reserved M6 bands and, at the top, the bump array and sign-off's feed points

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/9_eco.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {![llength $supply_nets]} {
  error "no supply net in $database"
}

proc number {value} {
  set text [format %.4f $value]
  regsub {\.?0+$} $text {} text
  return $text
}

proc um {value} {
  global dbu
  return [number [expr {$value / $dbu}]]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_um {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

# Hardened blocks and macros, for the vias that land on them
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [list [$inst getName] [[$inst getMaster] getName] [$inst getBBox] [$inst getOrient]]
  }
}

proc block_under {x y} {
  global blocks
  foreach entry $blocks {
    set box [lindex $entry 2]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [lindex $entry 0]
    }
  }
  return ""
}

# Collect every strap piece by layer, net, direction, kind and width, with
# its centre line and span, and count vias by layer pair and definition
set pieces [dict create]
set vias [dict create]
set via_shapes [dict create]
set landings 0
foreach name $supply_nets {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [$via hasParams]} {
          set params [$via getViaParams]
          set bottom [[$params getBottomLayer] getName]
          set top [[$params getTopLayer] getName]
          set shape_text "[$params getNumCutRows] x [$params getNumCutCols] cuts of [um [$params getXCutSize]] x [um [$params getYCutSize]] um"
        } else {
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          set shape_text "single cut"
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set under [block_under $x $y]
        set key [list $bottom $top $name]
        dict incr vias [list {*}$key [$via getName]]
        dict set via_shapes [$via getName] $shape_text
        dict incr vias [list {*}$key @[expr {$under eq "" ? "core" : $under}]]
        continue
      }
      set kind [string tolower [$shape getWireShapeType]]
      if {$kind eq "drcfill"} {
        incr landings
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set horizontal [expr {[$shape getDX] > [$shape getDY]}]
      if {$horizontal} {
        set width [$shape getDY]
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set span [list [$shape xMin] [$shape xMax]]
      } else {
        set width [$shape getDX]
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set span [list [$shape yMin] [$shape yMax]]
      }
      set direction [expr {$horizontal ? "horizontal" : "vertical"}]
      dict lappend pieces [list $layer $name $direction $kind $width] [list $centre $span]
    }
  }
}

# Runs of evenly pitched centre lines in one group, each with the sets of
# spans that its straps have and how many straps have each
proc strap_runs {entries} {
  set lines [dict create]
  foreach entry $entries {
    dict lappend lines [lindex $entry 0] [lindex $entry 1]
  }
  set runs {}
  set run {}
  set pitch 0
  foreach centre [lsort -integer [dict keys $lines]] {
    set count [llength $run]
    if {$count == 1} {
      set pitch [expr {$centre - [lindex $run 0]}]
    } elseif {$count > 1 && abs($centre - [lindex $run end] - $pitch) > 1} {
      lappend runs [list $run $pitch]
      set run {}
      set pitch 0
    }
    lappend run $centre
  }
  lappend runs [list $run [expr {[llength $run] > 1 ? $pitch : 0}]]

  set result {}
  foreach entry $runs {
    lassign $entry centres pitch
    set span_sets [dict create]
    foreach centre $centres {
      dict incr span_sets [lsort -integer -index 0 -unique [dict get $lines $centre]]
    }
    lappend result [list [lindex $centres 0] $pitch [llength $centres] $span_sets]
  }
  return $result
}

set stream [open $::env(GRID_FILE) w]
puts $stream "\{"
puts $stream "  \"generator\": \"flow/grid_description.tcl (make handoff)\","
puts $stream "  \"design\": \"$design\","
puts $stream "  \"database\": \"$database\","
puts $stream "  \"units\": \"um; a strap's offset is its centre line from the die's lower-left corner, and its pitch is to the next strap of the same net\","
puts $stream "  \"die\": [box_um $die],"
puts $stream "  \"core\": [box_um $core],"
puts $stream "  \"supply_nets\": \[[join [lmap name $supply_nets { string cat \" $name \" }] {, }]\],"

# Reserved M6 bands: the level's own, or at the top those of its partitions
set bands [expr {[llength $m6_bands] ? $m6_bands : $partition_bands}]
set band_owner [expr {[llength $m6_bands] ? "this level" : "the partitions, in this level's coordinates"}]
puts $stream "  \"reserved_m6_bands\": \{\"of\": \"$band_owner\", \"y\": \[[join [lmap band $bands { string cat {[} [number [lindex $band 0]] {, } [number [lindex $band 1]] {]} }] {, }]\]\},"

puts $stream "  \"blocks\": \["
set lines {}
foreach entry $blocks {
  lassign $entry name master box orient
  lappend lines "    \{\"instance\": [quote $name], \"master\": \"$master\", \"orientation\": \"$orient\", \"box\": [box_um $box]\}"
}
puts $stream "[join $lines ,\n]"
puts $stream "  \],"

puts $stream "  \"straps\": \["
set lines {}
foreach key [lsort [dict keys $pieces]] {
  lassign $key layer name direction kind width
  foreach run [strap_runs [dict get $pieces $key]] {
    lassign $run first pitch count span_sets
    set set_text {}
    dict for {spans straps} $span_sets {
      set span_text [join [lmap span $spans { format {[%s, %s]} [um [lindex $span 0]] [um [lindex $span 1]] }] {, }]
      lappend set_text "\{\"straps\": $straps, \"spans\": \[$span_text\]\}"
    }
    lappend lines [format {    {"layer": "%s", "net": "%s", "direction": "%s", "kind": "%s", "width": %s, "count": %d, "offset": %s, "pitch": %s, "last": %s, "span_sets": [%s]}} \
      $layer $name $direction $kind [um $width] $count [um $first] [um $pitch] [um [expr {$first + ($count - 1) * $pitch}]] [join $set_text {, }]]
  }
}
puts $stream "[join $lines ,\n]"
puts $stream "  \],"
puts $stream "  \"via_landings_m3\": $landings,"

# Vias by layer pair and net: count, definitions and where they stand
set pairs [lsort -unique [lmap key [dict keys $vias] { lrange $key 0 2 }]]
puts $stream "  \"vias\": \["
set lines {}
foreach pair $pairs {
  set definitions {}
  set places {}
  set total 0
  dict for {key count} $vias {
    if {[lrange $key 0 2] ne $pair} continue
    set item [lindex $key 3]
    if {[string index $item 0] eq "@"} {
      lappend places "[quote [string range $item 1 end]]: $count"
    } else {
      lappend definitions "\"$item\": \{\"count\": $count, \"cuts\": \"[dict get $via_shapes $item]\"\}"
      incr total $count
    }
  }
  lassign $pair bottom top name
  lappend lines "    \{\"bottom\": \"$bottom\", \"top\": \"$top\", \"net\": \"$name\", \"count\": $total, \"where\": \{[join [lsort $places] {, }]\}, \"definitions\": \{[join $definitions {, }]\}\}"
}
puts $stream "[join $lines ,\n]"
puts $stream "  \],"

# Supply pins as they lie
puts $stream "  \"pins\": \["
set lines {}
foreach name $supply_nets {
  foreach bterm [[$block findNet $name] getBTerms] {
    set rects [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend rects [[$box getTechLayer] getName] [box_um $box]
      }
    }
    dict for {layer boxes} $rects {
      lappend lines "    \{\"net\": \"$name\", \"pin\": \"[$bterm getName]\", \"layer\": \"$layer\", \"count\": [llength $boxes], \"rects\": \[[join $boxes {, }]\]\}"
    }
  }
}
puts $stream "[join $lines ,\n]"
puts -nonewline $stream "  \]"

# Bump array from flow/bumps.tcl, and every feed point of sign-off on a strap
# of its own net under a pad of that net
if {[info exists ::env(BUMPS_FILE)]} {
  source $::env(FLOW_DIR)/bump_array.tcl
  set half [expr {$pad_size / 2}]
  set pads [lmap pad [bump_pads [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] { lrange $pad 2 4 }]

  set m9 [dict create]
  foreach key [dict keys $pieces] {
    lassign $key layer name direction
    if {$layer eq "M9"} {
      foreach entry [dict get $pieces $key] {
        dict lappend m9 $name [list [expr {[lindex $key 4] / 2.0 / $dbu}] [expr {[lindex $entry 0] / $dbu}] $direction \
          [expr {[lindex $entry 1 0] / $dbu}] [expr {[lindex $entry 1 1] / $dbu}]]
      }
    }
  }

  set source [open $::env(BUMPS_FILE)]
  set text [read $source]
  close $source
  set points [dict create]
  set under_pad [dict create]
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[\s*$} $line -> name]} continue
    if {$name eq ""} continue
    if {[regexp {^\s*\]\s*$} $line]} {
      set name ""
      continue
    }
    if {![regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
      error "$::env(BUMPS_FILE): unread line in sources.$name: $line"
    }

    set on_strap 0
    foreach strap [expr {[dict exists $m9 $name] ? [dict get $m9 $name] : {}}] {
      lassign $strap half_width centre direction low high
      set across [expr {$direction eq "vertical" ? $x : $y}]
      set along [expr {$direction eq "vertical" ? $y : $x}]
      if {$layer eq "M9" && abs($across - $centre) <= $half_width && $along >= $low && $along <= $high} {
        set on_strap 1
        break
      }
    }
    set pad ""
    foreach candidate $pads {
      lassign $candidate pad_x pad_y pad_net
      if {abs($x - $pad_x) <= $half && abs($y - $pad_y) <= $half} {
        set pad $candidate
        break
      }
    }
    if {!$on_strap || $pad eq "" || [lindex $pad 2] ne $name} {
      error "feed point $name $layer ($x, $y) is not on an M9 strap of $name under a $name pad"
    }
    dict lappend points $name [format {["%s", %s, %s]} $layer $x $y]
    dict incr under_pad [lrange $pad 0 1]
  }
  if {![dict size $points]} {
    error "$::env(BUMPS_FILE): no feed point read"
  }
  foreach pad $pads {
    if {![dict exists $under_pad [lrange $pad 0 1]]} {
      error "pad at [lrange $pad 0 1] ([lindex $pad 2]) has no feed point"
    }
  }

  puts $stream ","
  puts $stream "  \"bumps\": \{"
  lassign [lindex $pads 0] x_first y_first
  puts $stream "    \"pitch\": $bump_pitch, \"offset\": \[[number $x_first], [number $y_first]\], \"pad\": $pad_size,"
  puts $stream "    \"pattern\": \"centred on the die, checkerboard, VDD where column plus row is odd, column 0 and row 0 at the lower-left\","
  puts $stream "    \"pads\": \[[join [lmap pad $pads { lassign $pad x y net; format {[%s, %s, "%s"]} [number $x] [number $y] $net }] {, }]\],"
  puts $stream "    \"feed_points_file\": \"$::env(BUMPS_FILE)\","
  set lines {}
  dict for {name list} $points {
    lappend lines "      \"$name\": \[[join $list {, }]\]"
  }
  puts $stream "    \"feed_points\": \{\n[join $lines ,\n]\n    \}"
  puts -nonewline $stream "  \}"
}
puts $stream "\n\}"
close $stream
puts "grid: [llength [dict keys $pieces]] strap groups, [llength $pairs] via pairs on [join $supply_nets {, }], written to $::env(GRID_FILE)"
