# ecc_channel floorplan: size, macro row, reserved M6 bands and pins

# Size. The first synthesis with ENTRIES = 128 gave 4,752 um2 of cells and
# 2,247 um2 of macros. Scan adds 487 um2 (6,675 flops), and repair, tree and
# hold buffers about 15%, so the final cells come to about 6,125 um2 with
# taps. At 48% utilization the core is 17,440 um2, which is a square of
# 131.76 um (488 rows).
set die_width 133.92
set die_height 133.92
set core_margin 1.08

# Reserved M6 bands for the top's buses: a third of the height in three equal
# bands, centred at 1/6, 1/2 and 5/6 of it. No partition wire or strap uses
# M6 inside them.
set m6_bands {}
foreach centre {0.16667 0.5 0.83333} {
  set half [expr {$die_height / 18.0}]
  lappend m6_bands [list [expr {$centre * $die_height - $half}] [expr {$centre * $die_height + $half}]]
}

# Macro row. Bank b of the completion buffer is g_bank[b] and holds four
# fakeregfile_128x64; bank 0 goes in the west half and bank 1 in the east
# half, macro 0 (data bits 63:0) westmost. The pins are on the west edge, so
# each pair is mirrored (MY, then R0) to face one shared pin channel, and
# pairs stand back to back.
set macro_master fakeregfile_128x64
set macro_path {g_bank\\?\[(\d)\\?\]\.u_bank\.g_macro\\?\[(\d)\\?\]\.u_macro}
# The row's top edge stays below the upper M6 band. At 73.44 um the strip
# north of it was full, the legalizer pushed the egress buffers down into
# the mouths of the pin channels inside the band, and the drop there was
# 0.71% (run b15).
set macro_row_y 69.12
set macro_height 33.6
set pin_channel 10.8
set back_gap 0.54
set bank_gap 10.8
set macro_halo 1.08

proc place_level_macros {} {
  global macro_master macro_path macro_row_y pin_channel die_width back_gap bank_gap
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp $macro_path [$inst getName] -> bank index]} {
      error "macro [$inst getName] is not a completion bank macro"
    }
    dict set macros $bank,$index $inst
  }
  if {[dict size $macros] != 8} {
    error "expected 8 completion bank macros, found [dict size $macros]"
  }
  set master [[lindex [dict values $macros] 0] getMaster]
  set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

  # The row is centred; every x is rounded up to the site grid
  set bank_width [expr {4 * $width + 2 * $pin_channel + $back_gap}]
  set x [expr {($die_width - 2 * $bank_width - $bank_gap) / 2}]
  foreach bank {0 1} {
    foreach index {0 1 2 3} {
      set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
      set inst [dict get $macros $bank,$index]
      set orientation [expr {$index % 2 ? "R0" : "MY"}]
      place_macro -macro_name [$inst getName] -location [list $x $macro_row_y] -orientation $orientation
      set x [expr {$x + $width + ($index % 2 ? $back_gap : $pin_channel)}]
    }
    set x [expr {$x - $back_gap + $bank_gap}]
  }
}

# Pins, west to east on the south and north edges and south to north on the
# west edge. Ingress follows the order of the top's pins, each pseudo-channel
# under its decoder; the narrow control ports sit between them.
set south_pins {
  {0.25 {in_pc0_valid in_pc0_tag in_pc0_severity in_pc0_codeword}}
  {0.5 {in_ready in_release rst_n clk cfg_mode cnt_granules cnt_ondie_corrected cnt_corrected
        cnt_poisoned cnt_symbols cnt_protocol cnt_log_dropped protocol_flags
        mbist_start mbist_busy mbist_refused mbist_fail scan_en scan_in scan_out}}
  {0.75 {in_pc1_valid in_pc1_tag in_pc1_severity in_pc1_codeword}}
}
# Each egress lane spreads over half the width at five tracks a pin, so that
# the output FIFO head and the top's slice above it lie in an even row and
# not in two humps (runs b18 and t13).
set north_pins {
  {0.25 {out_lane0_valid out_lane0_tag out_lane0_status out_lane0_data} 5}
  {0.5 {out_ready}}
  {0.75 {out_lane1_valid out_lane1_tag out_lane1_status out_lane1_data} 5}
}
# Log ports share the three bands, where the top's log wires run
set west_pins {
  {band 0 {log_valid log_ready log_record[0:14]}}
  {band 1 {log_record[15:29]}}
  {band 2 {log_record[30:44]}}
}
set pin_pitch_tracks 3

proc place_level_pins {report} {
  global die_width die_height m6_bands pin_pitch_tracks
  foreach edge {south north west} {
    global ${edge}_pins
    foreach group [set ${edge}_pins] {
      if {[lindex $group 0] eq "band"} {
        lassign [lindex $m6_bands [lindex $group 1]] low high
        set centre [expr {($low + $high) / 2}]
        set items [lindex $group 2]
        set tracks $pin_pitch_tracks
      } else {
        set length [expr {$edge eq "west" ? $die_height : $die_width}]
        set centre [expr {[lindex $group 0] * $length}]
        set items [lindex $group 1]
        set tracks [expr {[llength $group] > 2 ? [lindex $group 2] : $pin_pitch_tracks}]
      }
      lassign [place_pin_group $edge $centre $items $tracks] from to
      puts $report [format "%-6s %8.3f %8.3f  %s" $edge $from $to [join $items]]
    }
  }
}
