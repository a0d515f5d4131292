# Hand-off views of a routed level, one per session: VIEW=lef (abstract),
# VIEW=spef (parasitics and netlist), or VIEW=SS, TT, FF (timing model).
# SOURCE=5_place VIEWS=views gives the early views that CI's top check reads.

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl
source $level_dir/place.tcl

set view $::env(VIEW)
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "9_eco"}]
set views $out/[expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "handoff"}]
file mkdir $views
set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
load_stage $source $corner
set block [ord::get_db_block]

if {$view eq "lef"} {
  # M1 to M5 closed whole, M6 closed outside the reserved bands, which stay
  # open for the level above
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($die_width * $dbu)}]
  set height [expr {round($die_height * $dbu)}]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $width $height
  }
  set low 0
  foreach band [concat $m6_bands [list [list $die_height $die_height]]] {
    lassign $band band_low band_high
    odb::dbObstruction_create $block [$tech findLayer M6] 0 [expr {round($low * $dbu)}] \
      $width [expr {round($band_low * $dbu)}]
    set low $band_high
  }
  write_abstract_lef $views/$design.full.lef

  # Only metal and cut layers in the obstructions
  set source [open $views/$design.full.lef]
  set target [open $views/$design.lef w]
  set keep 1
  set in_obstruction 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [regexp {^(M|V)\d$} $layer]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $views/$design.full.lef

  # Nothing of the level's own may stand in a band on M6
  set stream [open $views/$design.lef]
  set layer ""
  while {[gets $stream line] >= 0} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer ne "M6" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
    foreach band $m6_bands {
      lassign $band band_low band_high
      if {$y0 < $band_high - 0.001 && $y1 > $band_low + 0.001} {
        error "the abstract has M6 at $x0 $y0 $x1 $y1, inside the band from $band_low to $band_high"
      }
    }
  }
  close $stream
} elseif {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.spef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
} else {
  # The model carries no derate, driver or test case: the level above applies
  # its own, and scan_en keeps its arcs for the test modes. The SDC is read
  # without its driving cell, whose delay write_timing_model would count into
  # every arc.
  set stream [open $::env(SDC)]
  set constraints [read $stream]
  close $stream
  set stream [open $views/${design}_$corner.sdc w]
  foreach line [split $constraints \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $stream $line
    }
  }
  close $stream

  if {$source eq "9_eco"} {
    read_spef $views/$design.spef
    set ::clock_tree_built 1
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  read_sdc $views/${design}_$corner.sdc
  set_propagated_clock [all_clocks]
  foreach port $free_test_ports {
    unset_case_analysis [get_ports $port]
  }
  unset_timing_derate
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

  # The registers' mean clock latency behind the clock pin, which the level
  # above allows for when it balances its tree
  set stream [open $views/${design}_$corner.latency w]
  puts $stream [format %.1f [mean_clock_arrival clk]]
  close $stream
  file delete $views/${design}_$corner.sdc
}
