# A bad copy of a database for the planted runs of checks/targets.py
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(PLANT) {
  slvt {
    # Every third logic cell to its SLVT twin, a third of the cells in all
    set index 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} continue
      if {[[$inst getMaster] getType] ne "CORE" || [incr index] % 3} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "plant: $swapped cells made SLVT"
  }
  utilization {
    # The core 10% smaller each way, which raises utilization by a quarter
    set core [$block getCoreArea]
    set dx [expr {[$core dx] / 20}]
    set dy [expr {[$core dy] / 20}]
    $block setCoreArea [odb::new_Rect [expr {[$core xMin] + $dx}] [expr {[$core yMin] + $dy}] \
      [expr {[$core xMax] - $dx}] [expr {[$core yMax] - $dy}]]
    puts "plant: core area now [expr {[[$block getCoreArea] dx] / 1000.0}] um wide"
  }
  channel {
    # The east partition 2 um further east, which widens the last channel
    set inst [$block findInst u_channel3]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus $status
    puts "plant: u_channel3 moved 2 um east"
  }
}
write_db $::env(CHECK_PLANTED)
