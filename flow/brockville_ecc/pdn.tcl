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

# Each rail has a strap every 8 um on M7, M8 and M9, so every 16 um bump pad
# covers two straps of its own net on M9
set mesh_pitch 8.0
set m7_width 0.544
set mesh_width 2.0
set mesh_offset 2.0

# The bumps feed the mesh from above, so the grid has no pins
set grid_check_options {-dont_require_terminals}

proc build_level_grid {} {
  global rail_pitch m5_width m5_spacing m5_pitch m5_offset mesh_pitch m7_width mesh_width mesh_offset
  global m6_width m6_spacing m6_pitch m6_margin partition_bands

  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

  add_m6_between_bands core $partition_bands $m6_width $m6_spacing $m6_pitch $m6_margin
  set half [expr {$mesh_pitch / 2 - $m7_width}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $half -pitch $mesh_pitch -offset $mesh_offset
  set half [expr {$mesh_pitch / 2 - $mesh_width}]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $half -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $half -pitch $mesh_pitch -offset $mesh_offset

  # Cut pitches keep the via arrays within the deck's spacing above M6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: M7 onto their M6 supply pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ecc_channel
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  # Error-log macros: their M4 rails join the M5 straps that cross them
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid macros -layers {M4 M5}
}
