# Views of a hardened level for the level above: the abstract LEF (VIEW=lef)
# or the timing model of one corner (VIEW=SS, TT or FF), one per session

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl
source $level_dir/place.tcl

set view $::env(VIEW)
set corner [expr {$view eq "lef" ? "SS" : $view}]
file mkdir $out/views
load_stage $::env(SOURCE) $corner
set block [ord::get_db_block]

if {$view eq "lef"} {
  # Until the level is routed, its routing layers are closed whole, except
  # M6 in the reserved bands, which stay open for the top's buses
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
  write_abstract_lef $out/views/$design.full.lef

  # Implant and well shapes say nothing to the router above: keep only the
  # metal and cut layers of the obstruction
  set source [open $out/views/$design.full.lef]
  set target [open $out/views/$design.lef w]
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
  file delete $out/views/$design.full.lef
} else {
  # The model carries no derate, driver or test case: the level above
  # applies its own, and scan_en keeps its arcs for the test modes
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints
  foreach port $free_test_ports {
    unset_case_analysis [get_ports $port]
  }
  unset_timing_derate
  set_clock_latency -source 0 [all_clocks]
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
}
