# brockville_ecc floorplan: four partitions in a row, the west region, the
# south and north strips, and pins lined up with the partitions' own

# Size. A partition is 133.92 um square. The west region (45.36 um) holds the
# AXI slave, register file, counters, error log macros and BIST controller;
# the channels between partitions are 11.664 um, under the 12 um limit; the
# south and north strips (17.28 um) hold the ingress registers and egress
# slices. Offsets keep the partitions on the top's sites and tracks.
set partition_size 133.92
set west_region 45.36
set partition_channel 11.664
set strip 17.28
set die_width [expr {$west_region + 4 * $partition_size + 3 * $partition_channel + 4.32}]
set die_height [expr {2 * $strip + $partition_size}]
set core_margin 1.08
set macro_halo 1.08

# The partitions keep their own bands; the top has none of its own. The
# partitions' bands in the top's coordinates, as in their floorplan, keep the
# top's M6 straps out of those heights.
set m6_bands {}
set partition_bands {}
foreach centre {0.16667 0.5 0.83333} {
  set half [expr {$partition_size / 18.0}]
  lappend partition_bands [list [expr {$strip + $centre * $partition_size - $half}] [expr {$strip + $centre * $partition_size + $half}]]
}

# Partitions u_channel0 to u_channel3 west to east, and the two error-log
# macros against the west edge, pins facing east, above and below the AXI pins
proc place_level_macros {} {
  global partition_size west_region partition_channel strip
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ecc_channel" && [regexp {^u_channel(\d)$} [$inst getName] -> channel]} {
      set x [expr {$west_region + $channel * ($partition_size + $partition_channel)}]
      place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0
    } elseif {$master eq "fakeram_256x64" && [regexp {u_macro(\d)$} [$inst getName] -> index]} {
      set y [expr {$index == 0 ? 21.6 : 109.08}]
      place_macro -macro_name [$inst getName] -location [list 2.16 $y] -orientation MY
    } elseif {[[$inst getMaster] isBlock]} {
      error "no place for macro [$inst getName] ($master)"
    }
  }
}

# Partition ports and the top's pins they face across the strips
set channel_pin_map {
  {in_pc0_ ing_chN_pc0_}
  {in_pc1_ ing_chN_pc1_}
  {in_ready ing_chN_ready}
  {in_release ing_chN_release}
  {out_lane0_ egr_chN_lane0_}
  {out_lane1_ egr_chN_lane1_}
  {out_ready egr_chN_ready}
}

# West edge, south to north between the log macros. The partitions' own scan
# chains come in under each partition instead: from the west edge, the far
# partitions' chains missed the 30% port budgets of the functional mode by
# up to 243 ps at placement.
set west_pins {
  {0.5 {scan_out[32:39] scan_in[32:39] scan_en test_mode rst_axi_n axi_clk
        axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid axi_wready
        axi_bresp axi_bvalid axi_bready axi_araddr axi_arvalid axi_arready
        axi_rdata axi_rresp axi_rvalid axi_rready}}
}
# The middle of the south edge lies under u_channel1's ingress pins, so clk
# and rst_core_n come in at the channel between u_channel1 and u_channel2
set south_pins [list [list [expr {($west_region + 2 * $partition_size + 1.5 * $partition_channel) / $die_width}] {rst_core_n clk}]]
set pin_pitch_tracks 3

proc place_level_pins {report} {
  global channel_pin_map die_width die_height south_pins west_pins pin_pitch_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Ingress and egress: each pin straight under or over its partition pin
  foreach inst [$block getInsts] {
    if {![regexp {^u_channel(\d)$} [$inst getName] -> channel]} continue
    lassign [$inst getLocation] origin_x origin_y
    set count 0
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {[regexp {^(scan_in|scan_out)\[(\d)\]$} $port -> scan_port bit]} {
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
        place_edge_pin "$scan_port\[[expr {8 * $channel + $bit}]\]" south $x
        incr count
        continue
      }
      foreach entry $channel_pin_map {
        lassign $entry prefix top_prefix
        if {![string match $prefix* $port]} continue
        set top_name [string map [list N $channel] $top_prefix][string range $port [string length $prefix] end]
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set box [lindex $box 0]
        set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
        set edge [expr {[string match in_* $port] ? "south" : "north"}]
        place_edge_pin $top_name $edge $x
        incr count
      }
    }
    puts $report "u_channel$channel: $count pins lined up with the partition"
  }

  foreach {edge groups} [list south $south_pins west $west_pins] {
    foreach group $groups {
      set length [expr {$edge eq "west" ? $die_height : $die_width}]
      lassign [place_pin_group $edge [expr {[lindex $group 0] * $length}] [lindex $group 1] $pin_pitch_tracks] from to
      puts $report [format "%-6s %8.3f %8.3f  %s" $edge $from $to [join [lindex $group 1]]]
    }
  }
}
