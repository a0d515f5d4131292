# brockville_ecc clock tree and post-tree repair settings

# LVT clock buffers, BUFx12 at the root
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30
set clock_root_nets {clk}

# axi_clk reaches its registers through the test-mode clock mux
set clock_mux_ports {axi_clk}

# The error-log macros hang on the register tree through a buffer of their
# own; the partitions get a feed of their own from the clock pin
set macro_clock_pins {clk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set partition_masters {ecc_channel}

set port_buffer_distance 50

set cts_setup_margin 10
set cts_hold_margin 6
set repair_slew_margin 20
set repair_cap_margin 20

set gate_cluster_size 24
set gate_cluster_diameter 20
set gate_clone_master ICGx5_ASAP7_75t_L
set enable_group_size 8
set enable_buffer BUFx6f_ASAP7_75t_L

set gate_enable_ports {}
set late_select_ports {}
set port_cone_depth 10
array set late_cells {
  inverter INVx3_ASAP7_75t_L select AO22x2_ASAP7_75t_L
  and AND2x2_ASAP7_75t_L or OR2x2_ASAP7_75t_L
}
set gate_delay_buffer BUFx2_ASAP7_75t_R
set gate_delays {}

# Partition feed and balance. The partitions' clock pins lie symmetric about
# clk, 73 and 218 um away, so one buffer at the pin drives two branch
# buffers, each midway between its pair of partitions. The partitions'
# registers are clocked their own latency after the pin (the hand-off views'
# .latency files), so the top's own tree is delayed until its mean arrival
# meets theirs, and axi_clk's tree until it meets clk's.
set feed_buffer BUFx12_ASAP7_75t_L
set feed_height 8.64
set delay_stage BUFx4_ASAP7_75t_L
set delay_stage_limit 24

proc new_clock_cell {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

proc pin_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  sta::time_sta_ui [lindex [dict get $times clk] 1]
}

proc measure_clocks {} {
  global partition_pins
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $partition_pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  list [expr {$sum / [llength $partition_pins]}] [mean_clock_arrival clk] [mean_clock_arrival axi_clk]
}

# Moves the loads of net, except those in keep, behind one more delay stage
proc add_delay_stage {net keep location index} {
  global delay_stage
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  set output [new_clock_cell $delay_stage clkdelay_$index $net $location]
  foreach iterm $loads {
    set mterm [$iterm getMTerm]
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm [$mterm getName]] connect $output
  }
  return $output
}

proc feed_partitions {} {
  global feed_buffer feed_height delay_stage delay_stage_limit partition_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {round($feed_height * $dbu)}]

  # Partitions west to east with their clock pins
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_channel"} continue
    lassign [[$inst findITerm clk] getAvgXY] found x pin_y
    lappend partitions [list $inst $x]
  }
  set partitions [lsort -integer -index 1 $partitions]
  if {[llength $partitions] != 4} {
    error "expected 4 partitions, found [llength $partitions]"
  }

  # Root buffer at the pin, a branch buffer between each pair
  set root [new_clock_cell $feed_buffer clkfeed_root $clock_net [list $clock_x $y]]
  set partition_pins {}
  foreach {first second} $partitions side {west east} {
    set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    set branch [new_clock_cell $feed_buffer clkfeed_$side $root [list $x $y]]
    foreach partition [list $first $second] {
      set inst [lindex $partition 0]
      [$inst findITerm clk] connect $branch
      lappend partition_pins [$inst getName]/clk
    }
  }
  detailed_placement

  # Delay stages on the top's own trees until they meet the partitions'
  # registers
  set latency [block_latency [lindex $::block_libs 0] SS]
  set location [list $clock_x [expr {round(($feed_height + 2.16) * $dbu)}]]
  set top_net $clock_net
  set index 0
  lassign [measure_clocks] pins top axi
  puts [format "clock balance: partition pins %.1f ps + %.1f, top %.1f, axi %.1f" $pins $latency $top $axi]
  set stage_delay 0.0
  while {$index < $delay_stage_limit} {
    set late [expr {$pins + $latency - $top}]
    if {$late < max($stage_delay, 10.0) / 2} break
    set top_net [add_delay_stage $top_net {clkfeed_root} $location $index]
    incr index
    set before $top
    lassign [measure_clocks] pins top axi
    set stage_delay [expr {$top - $before}]
    puts [format "clock balance: stage %d, top %.1f ps (+%.1f)" $index $top $stage_delay]
  }

  # axi_clk behind the same number of stages and more until it meets clk
  set axi_net [[$block findBTerm axi_clk] getNet]
  set axi_pin [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  set location [list [expr {[$axi_pin xMax] + 4 * $dbu}] [expr {([$axi_pin yMin] + [$axi_pin yMax]) / 2}]]
  set axi_stages 0
  while {$axi_stages < $delay_stage_limit} {
    if {$top - $axi < max($stage_delay, 10.0) / 2} break
    set axi_net [add_delay_stage $axi_net {} $location axi$axi_stages]
    incr axi_stages
    lassign [measure_clocks] pins top axi
    puts [format "clock balance: axi stage %d, axi %.1f ps" $axi_stages $axi]
  }
  detailed_placement
  lassign [measure_clocks] pins top axi
  puts [format "clock balance: %d top stages, %d axi stages; partition registers %.1f ps, top %.1f, axi %.1f" \
    $index $axi_stages [expr {$pins + $latency}] $top $axi]
}
