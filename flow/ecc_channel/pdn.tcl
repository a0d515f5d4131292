# ecc_channel power grid: M1/M2 rails, M5 straps over the whole core and the
# macros, M6 straps outside the reserved bands as the partition's supply pins

set rail_pitch 0.54

# M5 alone carries the current across a band, 14.9 um without M6, so its
# straps stand twice as dense as the kit's example. At 0.216 um wide they
# took enough vertical tracks from the macro pin channels that global routing
# overflowed at their mouths (20 after rip-up, run b11).
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3

set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_margin 0.5

set grid_check_options {}

proc build_level_grid {} {
  global rail_pitch m5_width m5_spacing m5_pitch m5_offset m6_width m6_spacing m6_pitch m6_margin
  global m6_bands

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

  add_m6_between_bands core $m6_bands $m6_width $m6_spacing $m6_pitch $m6_margin

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Register files: their M4 rails join the M5 straps that cross them. The
  # grid's halo stays one row inside the placement halo: at equal halos the
  # rail on the placement halo's edge lost its vias under the whole macro
  # row, and a clock buffer there read 6.5 mV on VSS (run b19).
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {0.81 0.81 0.81 0.81}
  add_pdn_connect -grid macros -layers {M4 M5}
}
