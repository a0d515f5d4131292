# brockville_ecc power grid: the partitions' lower grid in the top's own rows,
# M7 over the whole die onto the partitions' M6 pins, and an M8/M9 mesh fed
# from the bump array

set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3

# M6 joins M5 to M7 in the top's own rows. It keeps out of the y ranges of
# the partitions' bands, so that no top strap crosses a band.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_margin 0.5

# Each rail has an M7 strap every 8 um
set mesh_pitch 8.0
set m7_width 0.544
set mesh_offset 2.0

# Most of the drop at the partitions' pins lay in the M8/M9 mesh, so both
# layers are packed to 1 um gaps, the deck's spacing of wide parallel wires.
# Both are held to the kit's 2 um maximum width (M8.W.5 and M9.W.5) and gain
# straps instead: each rail has a strap every 6 um.
set m8_width 2.0
set m8_pitch 6.0
set m9_width 2.0
set m9_pitch 6.0

# Over a partition M7 carries no signal outside the bands, so there each
# rail has four M7 straps 1 um apart in every 8 um instead of one, and every
# partition pin meets four times the via arrays. One extra strap a rail read
# 1.58% and 1.80% at the partitions' pins, three extra 1.40% and 1.59% (at
# placement, grids V5 and V6 in the IR record). The strips and channels keep
# their M7 tracks for signals and the clock.
set m7_extra_offsets {1.0 2.0 3.0}

# The bumps feed the mesh from above, so the grid has no pins
set grid_check_options {-dont_require_terminals}

proc build_level_grid {} {
  global rail_pitch m5_width m5_spacing m5_pitch m5_offset mesh_pitch m7_width mesh_offset
  global m8_width m8_pitch m9_width m9_pitch m7_extra_offsets
  global m6_width m6_spacing m6_pitch m6_margin partition_bands

  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

  add_m6_between_bands core $partition_bands $m6_width $m6_spacing $m6_pitch $m6_margin
  set half [expr {$mesh_pitch / 2 - $m7_width}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $half -pitch $mesh_pitch -offset $mesh_offset
  set half [expr {$m8_pitch / 2 - $m8_width}]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $half -pitch $m8_pitch -offset $mesh_offset
  set half [expr {$m9_pitch / 2 - $m9_width}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $half -pitch $m9_pitch -offset $mesh_offset

  # Cut pitches keep the via arrays within the deck's spacing above M6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: M7 onto their M6 supply pins. An instance grid takes the
  # pins over from the core grid, so it repeats the core's M7 straps on the
  # die's 8 um pattern and adds the extra straps east of them.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set half [expr {$mesh_pitch / 2 - $m7_width}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_channel"} continue
    set name [$inst getName]
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    define_pdn_grid -name partition_$name -voltage_domains CORE -macro -instances $name
    foreach shift [concat 0.0 $m7_extra_offsets] {
      set offset [expr {fmod($core_x + $mesh_offset + $shift - $left, $mesh_pitch)}]
      if {$offset < 0} { set offset [expr {$offset + $mesh_pitch}] }
      add_pdn_stripe -grid partition_$name -layer M7 -width $m7_width -spacing $half -pitch $mesh_pitch -offset $offset
    }
    add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid partition_$name -layers {M7 M8}
  }

  # Error-log macros: their M4 rails join the M5 straps that cross them
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid macros -layers {M4 M5}
}

# The extra M7 straps stop at the bands, where the top routes its own
# signals over a partition
proc level_grid_after {} {
  global partition_bands mesh_offset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set first [expr {$core_x + $mesh_offset}]
  set m7 [[$block getTech] findLayer M7]
  set spans {}
  # Bands in the die's coordinates
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_channel"} continue
    set box [$inst getBBox]
    foreach band $partition_bands {
      lappend spans [list [$box xMin] [$box xMax] [expr {round([lindex $band 0] * $dbu)}] [expr {round([lindex $band 1] * $dbu)}]]
    }
  }
  set cut 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        set phase [expr {fmod($x - $first + 400.0, 4.0)}]
        if {$phase < 0.01 || $phase > 3.99} continue
        foreach span $spans {
          lassign $span x_low x_high band_low band_high
          set centre [expr {round($x * $dbu)}]
          if {$centre < $x_low || $centre > $x_high} continue
          if {[$shape isVia]} {
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$y > $band_low && $y < $band_high} {
              odb::dbSBox_destroy $shape
              incr cut
              break
            }
            continue
          }
          if {[$shape getTechLayer] ne $m7 || [$shape yMax] <= $band_low || [$shape yMin] >= $band_high} continue
          set x_min [$shape xMin]
          set x_max [$shape xMax]
          set y_min [$shape yMin]
          set y_max [$shape yMax]
          set type [$shape getWireShapeType]
          odb::dbSBox_destroy $shape
          if {$y_min < $band_low} { odb::dbSBox_create $swire $m7 $x_min $y_min $x_max $band_low $type }
          if {$y_max > $band_high} { odb::dbSBox_create $swire $m7 $x_min $band_high $x_max $y_max $type }
          incr cut
          break
        }
      }
    }
  }
  puts "grid: extra M7 straps cut at the bands, $cut shapes"
}
