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
set hold_buffer_percent 60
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
set leaf_target_quantile 0.9
set leaf_tolerance 15
set leaf_stage_delay 24

# The ingress registers take their inputs 0 ps after the mean arrival at the
# earliest, and with 5% derates on a 650 ps tree they must be clocked about
# 40 ps ahead of the mean to hold them. Level with it, every input bit needed
# a chain of hold buffers (2,304 endpoints at FF, run t12).
set leaf_early_registers {u_ingress\.}
set leaf_early_advance 45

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
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $partition_pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  list [expr {$sum / [llength $partition_pins]}] [mean_clock_arrival clk] [mean_clock_arrival axi_clk]
}

# Moves the loads of net behind one more delay stage: those named in only,
# or else all but those named in keep
proc add_delay_stage {net keep only location index} {
  global delay_stage
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal]} continue
    if {[llength $only] ? $name in $only : $name ni $keep} {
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

# Leaf balance. Across the 620 um die the tree builder left the registers
# between 323 and 668 ps at SS, the west region latest. The registers of each
# clock driver (leaf buffer or gate clone) that are early on average move
# behind a chain of delay stages on that driver's net, up to the late
# registers' mean. Other loads of the net stay where they are, so no chain
# adds to another.
proc balance_leaves {} {
  global delay_stage leaf_target_quantile leaf_tolerance leaf_stage_delay leaf_early_registers leaf_early_advance
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set groups {}
  dict for {pin corners} $latencies {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} continue
    dict lappend groups [$driver getName] [list [sta::time_sta_ui [lindex $corners 1]] $iterm]
  }
  set means {}
  dict for {name members} $groups {
    set times [lmap member $members { lindex $member 0 }]
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int($leaf_target_quantile * ([llength $sorted] - 1))}]]
  set added 0
  set padded 0
  dict for {name mean} $means {
    set members [dict get $groups $name]
    set goal $target
    if {[regexp $leaf_early_registers [[[lindex $members 0 1] getInst] getName]]} {
      set goal [expr {$target - $leaf_early_advance}]
    }
    set stages [expr {round(($goal - $mean) / $leaf_stage_delay)}]
    if {$goal - $mean < $leaf_tolerance || $stages < 1} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    # A gate clone takes the chain at its own clock pin, so that its enable
    # is timed against the later edge too
    set driver [$block findInst $name]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set pins [list [$driver findITerm CLK]]
      set location [$driver getLocation]
    } else {
      set pins [lmap member $members { lindex $member 1 }]
    }
    set net [[lindex $pins 0] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [new_clock_cell $delay_stage clkleaf_${padded}_$stage $net $location]
      incr added
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    incr padded
  }
  detailed_placement
  puts [format "leaf balance: target %.1f ps, %d of %d drivers padded with %d stages" $target $padded [dict size $means] $added]
}

proc feed_partitions {} {
  global feed_buffer feed_height delay_stage delay_stage_limit partition_pins
  balance_leaves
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
  set feed_net $clock_net
  set feed_stages 0
  while {$index + $feed_stages < $delay_stage_limit} {
    set late [expr {$pins + $latency - $top}]
    if {abs($late) < max($stage_delay, 10.0) / 2} break
    if {$late > 0} {
      set top_net [add_delay_stage $top_net {clkfeed_root clkdelay_feed0} {} $location $index]
      incr index
      set before $top
      lassign [measure_clocks] pins top axi
      set stage_delay [expr {$top - $before}]
    } else {
      set feed_net [add_delay_stage $feed_net {} {clkfeed_root} $location feed$feed_stages]
      incr feed_stages
      set before $pins
      lassign [measure_clocks] pins top axi
      set stage_delay [expr {$pins - $before}]
    }
    puts [format "clock balance: partition registers %.1f ps, top %.1f (stage +%.1f)" [expr {$pins + $latency}] $top $stage_delay]
  }

  # axi_clk behind the same number of stages and more until it meets clk
  set axi_net [[$block findBTerm axi_clk] getNet]
  set axi_pin [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  set location [list [expr {[$axi_pin xMax] + 4 * $dbu}] [expr {([$axi_pin yMin] + [$axi_pin yMax]) / 2}]]
  set axi_stages 0
  while {$axi_stages < $delay_stage_limit} {
    if {$top - $axi < max($stage_delay, 10.0) / 2} break
    set axi_net [add_delay_stage $axi_net {} {} $location axi$axi_stages]
    incr axi_stages
    lassign [measure_clocks] pins top axi
    puts [format "clock balance: axi stage %d, axi %.1f ps" $axi_stages $axi]
  }
  detailed_placement
  lassign [measure_clocks] pins top axi
  puts [format "clock balance: %d top, %d partition and %d axi stages; partition registers %.1f ps, top %.1f, axi %.1f" \
    $index $feed_stages $axi_stages [expr {$pins + $latency}] $top $axi]
}
