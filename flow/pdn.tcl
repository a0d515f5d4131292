# Power grid

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl
source $level_dir/pdn.tcl

# M6 straps in each stretch between reserved bands, offsets from the core's
# lower edge
proc add_m6_between_bands {grid bands width spacing pitch margin} {
  global die_height core_margin
  set low $core_margin
  foreach band [concat $bands [list [list [expr {$die_height - $core_margin}] {}]]] {
    set high [lindex $band 0]
    set pair [expr {2 * $width + $spacing}]
    set count [expr {int(floor(($high - $low - 2 * $margin - $pair) / $pitch)) + 1}]
    if {$count > 0} {
      add_pdn_stripe -grid $grid -layer M6 -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$low + $margin - $core_margin}] -number_of_straps $count
    }
    set low [lindex $band 1]
  }
}

load_stage 3_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

build_level_grid
pdngen
if {[info procs level_grid_after] ne ""} {
  level_grid_after
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning {*}$grid_check_options
}

save_stage 4_pdn
