# brockville_ecc routing settings: signals up to M7, supplies on M8 and M9

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

set route_setup_margin 20

# Global routing found no M7 capacity over a partition outside its bands,
# though its two-dimensional pass sent the six nets that run from strip to
# strip straight across (942 overflow, run t12). M7 is closed there for
# signals, after the power grid is built, so that they go round by the
# channels.
proc level_route_obstructions {} {
  global partition_size partition_bands strip
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[$block getTech] findLayer M7]
  set top [expr {$strip + $partition_size}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_channel"} continue
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set low $strip
    foreach band [concat $partition_bands [list [list $top $top]]] {
      odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($x + $partition_size) * $dbu)}] [expr {round([lindex $band 0] * $dbu)}]
      set low [lindex $band 1]
    }
  }
}
