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

# Hold repair may use the kit's delay cells: each HB cell does the work of
# two to four plain buffers on the ingress inputs, whose registers take
# their pins 0 ps after the mean clock arrival
set hold_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}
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

# Clock structure. Above the taps the top's clock is a balanced binary tree
# of pre-placed drivers, built by us, down to leaf buffers that serve
# clusters of registers. Each region (south strip, north strip, west region, each channel)
# gets taps in proportion to its sinks, every tap serving about the same
# number in one stretch of its region, so the subtrees below the taps are
# alike. The taps are paired by halving the set along its longer side, so
# every tap sits exactly tap_levels drivers below the root, and every branch
# of one level carries the same number of repeaters, so every path from clk
# to a tap has the same makeup.
set structure_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_sinks 150
set tap_span 40.0
set partition_tolerance 10.0
set detour_delay 0.45
set repeater_spacing 100.0
set leaf_buffer BUFx12_ASAP7_75t_L
set leaf_cluster_size 20
set leaf_cluster_diameter 20.0
set leaf_count 0
set clock_ndr clock_structure

# Estimates for the clock's wires. The structure's nets run double-spaced,
# mostly on M4, where sign-off's extraction gives about 20 ohm and 0.125 fF
# a micron (run r2). On M5's figures (0.172 fF) the structure was balanced
# on arrivals some 10% slower than the routed ones, while the partitions'
# registers follow their pins at a fixed latency, so on the routed clock the
# partitions came 12 to 19 ps after the top's registers at SS.
set clock_wire_rc {-resistance 0.020 -capacitance 0.125}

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

# Cells stand only in the strips, the west region and the channels: a point
# over a partition moves to the nearest of them
proc legal_point {x y} {
  global partition_boxes die_width die_height
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - 1.5}] $y] [list [expr {$x1 + 1.5}] $y] \
      [list $x [expr {$y0 - 2.0}]] [list $x [expr {$y1 + 2.0}]]]
    set best ""
    set best_distance 1e9
    foreach move $moves {
      lassign $move mx my
      if {$mx < 1.5 || $mx > $die_width - 1.5} continue
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best $move
        set best_distance $distance
      }
    }
    return $best
  }
  list $x $y
}

proc um_location {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $point { expr {round($value * $dbu)} }
}

proc structure_cell {master name input point} {
  global structure_nets
  set net [new_clock_cell $master $name $input [um_location [legal_point {*}$point]]]
  lappend structure_nets $net
  return $net
}

# A branch from a driver's net to a new driver, through repeaters spread
# along a route that turns once, in the channel or strip where it can
proc structure_branch {input from to repeaters name master} {
  lassign $from x0 y0
  lassign $to x1 y1
  set corner [list $x0 $y1]
  if {[legal_point {*}$corner] ne $corner} {
    set corner [list $x1 $y0]
  }
  set first [expr {abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0)}]
  set length [expr {$first + abs($x1 - [lindex $corner 0]) + abs($y1 - [lindex $corner 1])}]
  set net $input
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$length * $index / ($repeaters + 1.0)}]
    if {$along <= $first && $first > 0} {
      set fraction [expr {$along / $first}]
      set point [list [expr {$x0 + $fraction * ([lindex $corner 0] - $x0)}] [expr {$y0 + $fraction * ([lindex $corner 1] - $y0)}]]
    } else {
      set rest [expr {$length - $first}]
      set fraction [expr {$rest > 0 ? ($along - $first) / $rest : 1.0}]
      set point [list [expr {[lindex $corner 0] + $fraction * ($x1 - [lindex $corner 0])}] [expr {[lindex $corner 1] + $fraction * ($y1 - [lindex $corner 1])}]]
    }
    set net [structure_cell $::structure_buffer ${name}_rep$index $net $point]
  }
  structure_cell $master $name $net $to
}

proc region_of {x y} {
  global strip die_height west_region partition_size partition_channel
  if {$y < $strip} { return south }
  if {$y > $die_height - $strip} { return north }
  if {$x < $west_region} { return west }
  set channel [expr {int(floor(($x - $west_region) / ($partition_size + $partition_channel)))}]
  return channel$channel
}

# Sinks of a net as {x y iterm}, in microns
proc net_sinks {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
  }
  return $sinks
}

# Taps of a set of sinks: count taps, shared out between the regions in
# proportion to their sinks, each region's sinks in equal runs along it
proc make_taps {sinks count} {
  global tap_sinks tap_span strip die_height
  set regions [dict create]
  foreach sink $sinks {
    dict lappend regions [region_of {*}[lrange $sink 0 1]] $sink
  }

  # A channel with few sinks joins the nearer strip
  dict for {region members} $regions {
    if {![string match channel* $region] || [llength $members] >= $tap_sinks / 2} continue
    dict unset regions $region
    foreach sink $members {
      dict lappend regions [expr {[lindex $sink 1] < $die_height / 2 ? "south" : "north"}] $sink
    }
  }
  # Each region's share follows its sinks, but no tap may serve a run longer
  # than tap_span: in the west region a run of 67 um put registers of one tap
  # 100 ps apart
  set total [llength $sinks]
  set shares [dict create]
  set given 0
  dict for {region members} $regions {
    set axis [expr {$region in {south north} ? 0 : 1}]
    set values [lmap sink $members { lindex $sink $axis }]
    set span [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set share [expr {min([llength $members], max(1, int([llength $members] * $count / double($total)), int(ceil($span / $tap_span))))}]
    dict set shares $region $share
    incr given $share
  }
  # Remaining taps to the regions with the most sinks per tap
  while {$given != $count} {
    set best ""
    set best_load -1e18
    dict for {region members} $regions {
      set share [dict get $shares $region]
      set load [expr {[llength $members] / double($share)}]
      if {$given < $count && $share >= [llength $members]} { set load -1e9 }
      if {$given > $count} { set load [expr {$share > 1 ? -$load : -1e9}] }
      if {$load > $best_load} {
        set best $region
        set best_load $load
      }
    }
    dict incr shares $best [expr {$given < $count ? 1 : -1}]
    incr given [expr {$given < $count ? 1 : -1}]
  }
  set taps {}
  dict for {region members} $regions {
    set axis [expr {$region in {south north} ? 0 : 1}]
    set members [lsort -real -index $axis $members]
    set share [dict get $shares $region]
    set size [expr {[llength $members] / double($share)}]
    for {set index 0} {$index < $share} {incr index} {
      set run [lrange $members [expr {int(round($index * $size))}] [expr {int(round(($index + 1) * $size)) - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 0 }]] / [llength $run]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 1 }]] / [llength $run]}]
      lappend taps [list $x $y [lmap sink $run { lindex $sink 2 }] $region]
    }
  }
  return $taps
}

# Balanced binary tree over taps (a power of two of them): each node is the
# centre of its taps, split at the median of the longer side
proc tap_tree {taps} {
  set xs [lmap tap $taps { lindex $tap 0 }]
  set ys [lmap tap $taps { lindex $tap 1 }]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {[llength $taps] == 1} {
    return [list $centre [lindex $taps 0]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $taps]
  set half [expr {[llength $sorted] / 2}]
  list $centre [tap_tree [lrange $sorted 0 [expr {$half - 1}]]] [tap_tree [lrange $sorted $half end]]
}

# Longest branch of each level, for the repeater count of that level
proc branch_lengths {tree level lengths_name} {
  upvar $lengths_name lengths
  lassign $tree centre
  if {[llength $tree] == 2} return
  foreach child [lrange $tree 1 2] {
    set to [legal_point {*}[lindex $child 0]]
    set from [legal_point {*}$centre]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {![info exists lengths($level)] || $length > $lengths($level)} {
      set lengths($level) $length
    }
    branch_lengths $child [expr {$level + 1}] lengths
  }
}

# Drivers of a tree below the net of its root driver; returns the tap nets
proc build_tree {tree net level name repeaters_name} {
  upvar $repeaters_name repeaters
  global structure_buffer tap_buffer structure_nodes
  lassign $tree centre
  if {[llength $tree] == 2} {
    lassign [lindex $tree 1] x y iterms
    build_leaves $net $iterms
    return [split_heavy_tap $net]
  }
  set taps {}
  foreach child [lrange $tree 1 2] side {0 1} {
    set leaf [expr {[llength $child] == 2}]
    set master [expr {$leaf ? [tap_master [lindex $child 1 2]] : $structure_buffer}]
    set child_net [structure_branch $net $centre [lindex $child 0] $repeaters($level) ${name}_$side $master]
    dict lappend structure_nodes [expr {$level + 1}] [list $child_net [legal_point {*}[lindex $child 0]]]
    lappend taps {*}[build_tree $child $child_net [expr {$level + 1}] ${name}_$side repeaters]
  }
  return $taps
}

# A tap with more loads than one driver serves becomes two, each at the
# centre of its half of the loads along the longer side, on the same input.
# In the west region a tap of 58 loads (most of them gate clones) routed
# 377 um of wire, and its registers came 29 ps late at SS on the extraction
# while it was at the largest size (run r1).
set tap_load_limit 32

proc split_heavy_tap {net} {
  global tap_load_limit structure_nets
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] <= $tap_load_limit} {
    return [list $net]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [lmap iterm $loads { lassign [$iterm getAvgXY] found x y; list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set driver [driver_of $net]
  set input [[$driver findITerm A] getNet]
  set copy [new_clock_cell [[$driver getMaster] getName] [$driver getName]_half $input [$driver getLocation]]
  lappend structure_nets $copy
  foreach point [lrange $points $half end] {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy
  }
  foreach inst [list $driver [driver_of $copy]] run [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $run { lindex $point 0 }]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $run { lindex $point 1 }]] / [llength $run]}]
    $inst setLocation {*}[um_location [legal_point $x $y]]
  }
  puts "clock structure: tap [$driver getName] of [llength $loads] loads split in two"
  list $net $copy
}

# A tap's driver by its loads: its gates and one leaf buffer for each
# cluster of registers
proc tap_master {iterms} {
  global tap_buffer leaf_cluster_size
  set gates 0
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
  }
  set loads [expr {$gates + ([llength $iterms] - $gates + $leaf_cluster_size - 1) / $leaf_cluster_size}]
  expr {$loads > 32 ? "BUFx24_ASAP7_75t_L" : $tap_buffer}
}

# Below a tap: clock gates take the tap's net, and registers hang in
# clusters on leaf drivers, so that every register has one driver between
# the tap and its clock pin, a gate or a leaf buffer
proc build_leaves {net iterms} {
  global leaf_buffer leaf_cluster_size leaf_cluster_diameter leaf_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set registers {}
  foreach iterm $iterms {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $net
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $x $y $iterm]
    }
  }
  if {![llength $registers]} return
  foreach cluster [cluster_sinks $registers $leaf_cluster_size [expr {round($leaf_cluster_diameter * $dbu)}]] {
    set xs [lmap sink $cluster { lindex $sink 0 }]
    set ys [lmap sink $cluster { lindex $sink 1 }]
    set point [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]]
    set leaf [new_clock_cell $leaf_buffer clkbuf_leaf_s$leaf_count $net [um_location [legal_point {*}$point]]]
    incr leaf_count
    foreach sink $cluster {
      [lindex $sink 2] connect $leaf
    }
  }
}

# Clock gates at the end of a partition's output paths. A tap whose loads
# are mostly clock gates is balanced to the registers behind them, so it
# runs a gate delay ahead of a tap of leaf buffers. A gate clone on it whose
# enable comes from a partition output in the same cycle then has its clock
# pin a gate delay before the port registers' mean: _51646__leaf3, enabled by
# u_channel2's log output, came 53 ps early at SS across the hierarchy (run
# r4). Such a clone takes the tap through a buffer of its own, which puts
# its clock pin near the leaf level of the registers beside it. Any buffer
# here costs 25 to 38 ps at SS whatever its size; BUFx6f (28 ps on r4's
# placement) keeps the clone's own registers within 33 ps of the mean, where
# BUFx12 took them to 44.
set gate_lead_buffer BUFx6f_ASAP7_75t_L
set gate_lead_depth 12

# Whether a net is driven, through logic only, from a partition's output
proc partition_driven {net depth} {
  global partition_masters
  if {$depth == 0 || $net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  set master [$driver getMaster]
  if {[$master isBlock]} { return [expr {[$master getName] in $partition_masters}] }
  if {[$master isSequential] || [string match ICG* [$master getName]]} { return 0 }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [partition_driven [$iterm getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc lead_boundary_gates {} {
  global tap_nets gate_lead_buffer gate_lead_depth
  set count 0
  foreach net $tap_nets {
    set gates {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      } else {
        incr buffers
      }
    }
    if {[llength $gates] <= $buffers} continue
    foreach gate $gates {
      if {![partition_driven [[$gate findITerm ENA] getNet] $gate_lead_depth]} continue
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      set lead [new_clock_cell $gate_lead_buffer clkbuf_gate_[$gate getName] $net [$gate getLocation]]
      $clock_pin connect $lead
      puts "clock structure: gate [$gate getName] on a buffer of its own below [[driver_of $net] getName]"
      incr count
    }
  }
  return $count
}

# One domain's structure: its sinks into 2^levels taps below a root driver
# fed from input at a point; returns the tap nets
proc build_domain {input point sinks levels name} {
  global structure_buffer repeater_spacing structure_nodes
  # The first branch splits the south half from the north half, so that the
  # long vertical run is taken once, in the trunk's channel
  global die_height
  set south_count 0
  foreach sink $sinks {
    if {[lindex $sink 1] < $die_height / 2} { incr south_count }
  }
  if {$levels >= 1 && $south_count >= (1 << ($levels - 1)) && [llength $sinks] - $south_count >= (1 << ($levels - 1))} {
    set halves [dict create 0 {} 1 {}]
    foreach sink $sinks {
      dict lappend halves [expr {[lindex $sink 1] >= $die_height / 2}] $sink
    }
    set south [make_taps [dict get $halves 0] [expr {1 << ($levels - 1)}]]
    set north [make_taps [dict get $halves 1] [expr {1 << ($levels - 1)}]]
    set taps [concat $south $north]
    set xs [lmap tap $taps { lindex $tap 0 }]
    set ys [lmap tap $taps { lindex $tap 1 }]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set tree [list $centre [tap_tree $south] [tap_tree $north]]
    puts [format "clock structure %s: %d sinks in the south half, %d in the north" $name [llength [dict get $halves 0]] [llength [dict get $halves 1]]]
  } else {
    set taps [make_taps $sinks [expr {1 << $levels}]]
    set tree [tap_tree $taps]
  }
  array set lengths {}
  branch_lengths $tree 0 lengths
  array set repeaters {}
  foreach level [array names lengths] {
    set repeaters($level) [expr {max(0, int(ceil($lengths($level) / $repeater_spacing)) - 1)}]
  }
  set root_net [structure_branch $input $point [lindex $tree 0] \
    [expr {max(0, int(ceil((abs([lindex $point 0] - [lindex $tree 0 0]) + abs([lindex $point 1] - [lindex $tree 0 1])) / $repeater_spacing)) - 1)}] \
    ${name}_root $structure_buffer]
  dict lappend structure_nodes 0 [list $root_net [legal_point {*}[lindex $tree 0]]]
  set summary {}
  foreach level [lsort -integer [array names lengths]] {
    lappend summary [format "level %d: %.0f um, %d repeaters" [expr {$level + 1}] $lengths($level) $repeaters($level)]
  }
  puts "clock structure $name: [llength $taps] taps of about [expr {[llength $sinks] / [llength $taps]}] sinks; [join $summary {; }]"
  build_tree $tree $root_net 0 $name repeaters
}

proc pin_point {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The test-mode mux's clk input on the nearest node of a level of clk's
# structure
proc mux_feed {level} {
  global structure_nodes mux_point
  set best ""
  set best_distance 1e9
  foreach node [dict get $structure_nodes $level] {
    lassign $node net point
    if {[string match axistruct* [[driver_of $net] getName]]} continue
    set distance [expr {abs([lindex $point 0] - [lindex $mux_point 0]) + abs([lindex $point 1] - [lindex $mux_point 1])}]
    if {$distance < $best_distance} {
      set best [list $net $point]
      set best_distance $distance
    }
  }
  mux_feed_from {*}$best
}

# The mux's clk input on a branch of repeaters from a driver's net
proc mux_feed_from {net point} {
  global mux_clock_pin mux_point mux_feed_cells structure_nets structure_buffer repeater_spacing
  $mux_clock_pin disconnect
  if {[info exists mux_feed_cells]} {
    destroy_branch $mux_feed_cells
  }
  set distance [expr {abs([lindex $point 0] - [lindex $mux_point 0]) + abs([lindex $point 1] - [lindex $mux_point 1])}]
  set before [llength $structure_nets]
  set repeaters [expr {max(0, int(ceil($distance / $repeater_spacing)) - 1)}]
  set branch [structure_branch $net $point $mux_point $repeaters clkstruct_mux $structure_buffer]
  set mux_feed_cells [lmap added [lrange $structure_nets $before end] { driver_of $added }]
  $mux_clock_pin connect $branch
  return $repeaters
}

# clk's structure, and axi_clk's below the test-mode clock mux. The mux takes
# clk from the node of clk's structure that lies as many levels above the
# taps as the AXI structure has, so that in the test modes both domains are
# clocked through drivers of one makeup; in func, axi_clk reaches the mux
# through repeaters of the same makeup, as many as match clk's arrival there.
proc build_clock_structure {} {
  global mux_clock_pin partition_boxes structure_nets structure_nodes structure_buffer tap_sinks
  global west_region partition_size partition_channel strip
  set block [ord::get_db_block]
  set structure_nets {}
  set structure_nodes [dict create]

  set partition_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_channel"} continue
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }

  set clock_net [[$block findBTerm clk] getNet]
  set axi_net [[$block findBTerm axi_clk] getNet]
  set mux ""
  foreach iterm [$axi_net getITerms] {
    if {[$iterm isInputSignal]} { set mux [$iterm getInst] }
  }
  set mux_output [[output_of $mux] getNet]

  # The mux is synthesized as gates: clk enters at the one gate of its cone
  # whose input lies on clk's net
  set mux_cells [list $mux]
  set mux_clock_pin ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $clock_net} {
        set mux_clock_pin $input
        lappend mux_cells $driver
      }
    }
  }
  if {$mux_clock_pin eq ""} {
    error "no gate of the test-mode clock mux takes clk"
  }

  # clk's sinks, less the mux
  set sinks {}
  foreach sink [net_sinks $clock_net] {
    if {[lindex $sink 2] ne $mux_clock_pin} { lappend sinks $sink }
  }
  set axi_sinks [net_sinks $mux_output]
  set levels [expr {max(1, int(round(log([llength $sinks] / double($tap_sinks)) / log(2))))}]
  set axi_levels [expr {max(2, int(round(log([llength $axi_sinks] / double($tap_sinks)) / log(2))))}]

  set root [structure_cell $structure_buffer clkstruct_pin $clock_net [pin_point [$block findBTerm clk]]]
  set taps [build_domain $root [pin_point [$block findBTerm clk]] $sinks $levels clkstruct]

  # The AXI domain below the mux, its taps as deep below the mux as clk's
  # are below the node that feeds the mux
  global mux_point
  lassign [legal_point [expr {$west_region / 2.0}] [expr {$strip + $partition_size / 2.0}]] mux_x mux_y
  set mux_point [list $mux_x $mux_y]
  # The mux's gates take their strongest LVT drive and a structure driver
  # right at their output, so that no logic gate drives a long clock wire:
  # a weak gate's delay on a long wire scales with the corner unlike the
  # structure's buffers
  foreach cell $mux_cells {
    set name [[$cell getMaster] getName]
    regexp {^([A-Z0-9]+)x} $name -> function
    foreach drive {6 4 2} {
      set master [[ord::get_db] findMaster ${function}x${drive}_ASAP7_75t_L]
      if {$master ne "NULL"} {
        $cell swapMaster $master
        break
      }
    }
    $cell setLocation {*}[um_location [list $mux_x $mux_y]]
    $cell setPlacementStatus PLACED
  }
  set axi_root [structure_cell $structure_buffer axistruct_mux $mux_output [list [expr {$mux_x + 1.0}] $mux_y]]
  foreach iterm [$mux_output getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq [driver_of $axi_root]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm $pin] connect $axi_root
  }
  set axi_taps [build_domain $axi_root [list $mux_x $mux_y] $axi_sinks $axi_levels axistruct]
  global tap_nets
  set tap_nets [concat $taps $axi_taps]
  lead_boundary_gates
  split_crossing_nets

  # Until the AXI branch is matched after the tree, the mux takes clk from
  # the node of clk's structure nearest to it at the middle level
  set feed_level [expr {$levels / 2}]
  mux_feed $feed_level
  detailed_placement
  set_clock_ndr
  return {}
}

# A structure net whose pins lie on both sides of a partition gets one
# driver for each load, beside the first and on the same input. With one
# driver, the global router's Steiner point for the root net fell over
# u_channel1, where M5 and M7 are closed, and its detour changed with every
# change of the grid above (300 ps late on a finer mesh, runs t24 to t27).
# A two-pin net has an L-shaped route along the strips and channels.
proc split_crossing_nets {} {
  global structure_nets partition_boxes tap_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net $structure_nets {
    if {$net in $tap_nets} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] < 2} continue
    set xs {}
    set ys {}
    foreach inst [concat [list $driver] [lmap iterm $loads { $iterm getInst }]] {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    set crossing 0
    foreach box $partition_boxes {
      lassign $box x0 y0 x1 y1
      if {$low_x < $x1 && $high_x > $x0 && $low_y < $y1 && $high_y > $y0} {
        set crossing 1
      }
    }
    if {!$crossing} continue
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach iterm [lrange $loads 1 end] {
      incr index
      while {[$block findInst [$driver getName]_split$index] ne "NULL"} {
        incr index
      }
      set copy [new_clock_cell [[$driver getMaster] getName] [$driver getName]_split$index $input [$driver getLocation]]
      $iterm disconnect
      $iterm connect $copy
      lappend structure_nets $copy
    }
    puts "clock structure: [$driver getName] split into [llength $loads] drivers"
    incr count
  }
  return $count
}

# The structure's nets get double spacing, and repair leaves them. Double
# width as well left 102 Rect Only markers on them after detailed routing
# (run t18).
proc set_clock_ndr {} {
  global structure_nets clock_ndr tap_nets
  if {[[ord::get_db_block] findNonDefaultRule $clock_ndr] eq "NULL"} {
    create_ndr -name $clock_ndr -spacing {M2:M7 *2}
  }
  foreach net $structure_nets {
    if {$net in $tap_nets} continue
    assign_ndr -ndr $clock_ndr -net [$net getName]
  }
}

proc pin_arrival {pin {clock clk}} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  sta::time_sta_ui [lindex [dict get $times $clock] 1]
}

proc net_arrival {net} {
  pin_arrival [[driver_of $net] getName]/Y
}

proc structure_count {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkstruct* [$driver getName]]} break
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

proc destroy_branch {cells} {
  global structure_nets
  set nets {}
  foreach inst $cells {
    lappend nets [[$inst findITerm Y] getNet]
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      set structure_nets [lsearch -all -inline -not -exact $structure_nets $net]
      odb::dbNet_destroy $net
    }
  }
}

proc partition_pin_point {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 3.0}]
}

proc nearest_node {nodes point} {
  set best ""
  set best_distance 1e9
  foreach node $nodes {
    set at [lindex $node 1]
    set distance [expr {abs([lindex $at 0] - [lindex $point 0]) + abs([lindex $at 1] - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Least-squares line through {x y} pairs, as {offset slope}
proc line_fit {points} {
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {abs($spread) < 1e-9} {
    return [list [expr {$sum_y / $count}] 0.0]
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread}]
  list [expr {($sum_y - $slope * $sum_x) / $count}] $slope
}

# One pin driver under each partition's clock pin, fed from the nearest of
# a level's nodes; returns the cells added
proc partition_branch {partitions nodes {detour 0.0}} {
  global structure_nets structure_buffer repeater_spacing die_width
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells {}
  foreach inst $partitions {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set pin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 3.0}]]
    set best ""
    set best_distance 1e9
    foreach node $nodes {
      lassign $node net point
      set distance [expr {abs([lindex $point 0] - [lindex $pin 0]) + abs([lindex $point 1] - [lindex $pin 1])}]
      if {$distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    set before [llength $structure_nets]
    lassign $best net from

    # The branch starts at a copy of the node's driver, fed from the node's
    # input. Hung on the node's own net, a branch slowed the taps of that
    # net, and a later split of the net (a load across a partition) took
    # the branch onto a lightly loaded copy anyway: u_channel2, trimmed to
    # -7.2 ps on clkstruct_root's net, came 37 ps early after the split.
    set node_driver [driver_of $net]
    set net [new_clock_cell [[$node_driver getMaster] getName] clkstruct_[$inst getName]_feed \
      [[$node_driver findITerm A] getNet] [$node_driver getLocation]]
    lappend structure_nets $net

    # A detour runs along the south strip beside the pin and back, with
    # repeaters at the structure's spacing. It turns on the side away from
    # its node where the die allows: turned toward the node, the way out
    # lay on the direct path, and u_channel0 stayed 14 to 16 ps late with
    # detours of 91 and 305 um (builds r1 and t28).
    if {$detour > 0} {
      set side [expr {[lindex $pin 0] >= [lindex $from 0] ? 1 : -1}]
      set reach [expr {[lindex $pin 0] + $side * $detour / 2.0}]
      if {$reach < 2.0 || $reach > $die_width - 2.0} {
        set side [expr {-$side}]
      }
      set turn [legal_point [expr {[lindex $pin 0] + $side * $detour / 2.0}] [lindex $pin 1]]
      set length [expr {abs([lindex $turn 0] - [lindex $from 0]) + abs([lindex $turn 1] - [lindex $from 1])}]
      set repeaters [expr {max(0, int(ceil($length / $repeater_spacing)) - 1)}]
      set net [structure_branch $net $from $turn $repeaters clkstruct_[$inst getName]_turn $structure_buffer]
      set from $turn
      set best_distance [expr {abs([lindex $pin 0] - [lindex $turn 0]) + abs([lindex $pin 1] - [lindex $turn 1])}]
    }
    set repeaters [expr {max(0, int(ceil($best_distance / $repeater_spacing)) - 1)}]
    set net [structure_branch $net $from $pin $repeaters clkstruct_[$inst getName] $structure_buffer]
    foreach added [lrange $structure_nets $before end] {
      lappend cells [driver_of $added]
    }
    [$inst findITerm clk] connect $net
  }
  return $cells
}

# Partition clock pins and the AXI branch, once the taps' subtrees stand.
# A partition's registers are clocked its own latency after its pin (the
# hand-off views' .latency files), so its pin is fed from the level of clk's
# structure whose arrival, plus a pin driver, comes that much before the
# top's registers. axi_clk gets repeaters of the structure's makeup until it
# reaches the mux with clk's arrival there.
proc feed_partitions {} {
  global structure_nodes structure_buffer structure_nets partition_pins repeater_spacing west_region strip partition_size tap_nets
  global partition_tolerance detour_delay
  set block [ord::get_db_block]
  set latency [block_latency [lindex $::block_libs 0] SS]
  balance_taps
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [mean_clock_arrival clk]
  set levels {}
  foreach level [lsort -integer [dict keys $structure_nodes]] {
    set nets {}
    foreach node [dict get $structure_nodes $level] {
      if {![string match axistruct* [[driver_of [lindex $node 0]] getName]]} { lappend nets $node }
    }
    set arrival [expr {[tcl::mathop::+ {*}[lmap node $nets { net_arrival [lindex $node 0] }]] / [llength $nets]}]
    lappend levels [list $level $arrival $nets]
    puts [format "clock structure: level %d mean arrival %.1f ps" $level $arrival]
  }

  # Partitions west to east; a level's nearest node feeds each pin driver
  set partition_pins {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecc_channel"} { lappend partitions $inst }
  }
  # Each partition tries the upper levels, and keeps the one that brings
  # its registers nearest the top's mean
  set errors [dict create]
  for {set level 0} {$level < min(3, [llength $levels])} {incr level} {
    set cells [partition_branch $partitions [lindex $levels $level 2]]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach inst $partitions {
      dict set errors [$inst getName] $level [expr {[pin_arrival [$inst getName]/clk] + $latency - $target}]
      [$inst findITerm clk] disconnect
    }
    destroy_branch $cells
  }

  # The levels are a whole stage apart, so every driver of clk's structure
  # is a candidate too. A line through the three trials gives each
  # partition's branch delay against its length, which ranks the drivers;
  # the three best of them are tried as well, and the nearest of all six
  # to the mean is kept.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net $structure_nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^clkstruct_(pin|root|\d)} [$driver getName]]} continue
    lassign [$driver getLocation] x y
    lappend candidates [list $net [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [net_arrival $net]]
  }
  set trials [dict create]
  set picks [dict create]
  foreach inst $partitions {
    set name [$inst getName]
    set pin [partition_pin_point $inst]
    set samples {}
    dict for {level error} [dict get $errors $name] {
      lassign [nearest_node [lindex $levels $level 2] $pin] node distance
      lappend samples [list $distance [expr {$error - [net_arrival [lindex $node 0]] - $latency + $target}] [list $node]]
      dict lappend trials $name [list $error [list $node]]
    }
    lassign [line_fit [lmap sample $samples { lrange $sample 0 1 }]] offset slope
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net point arrival
      set distance [expr {abs([lindex $point 0] - [lindex $pin 0]) + abs([lindex $point 1] - [lindex $pin 1])}]
      lappend ranked [list [expr {abs($arrival + $offset + $slope * $distance + $latency - $target)}] [list $net $point]]
    }
    dict set picks $name [lmap entry [lrange [lsort -real -index 0 $ranked] 0 2] { lindex $entry 1 }]
  }
  for {set round 0} {$round < 3} {incr round} {
    set cells {}
    foreach inst $partitions {
      lappend cells {*}[partition_branch [list $inst] [list [lindex [dict get $picks [$inst getName]] $round]]]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach inst $partitions {
      set error [expr {[pin_arrival [$inst getName]/clk] + $latency - $target}]
      dict lappend trials [$inst getName] [list $error [list [lindex [dict get $picks [$inst getName]] $round]]]
      [$inst findITerm clk] disconnect
    }
    destroy_branch $cells
  }
  # A partition still further off than the tolerance is fed from the
  # nearest early driver through a detour of the structure's makeup, wire
  # and repeaters, whose length is found by two trials. The drivers'
  # arrivals lie up to 130 ps apart, and one tree left u_channel2 51 ps late
  # on the best of them; added repeaters on the direct branch only sped it
  # up.
  foreach inst $partitions {
    set name [$inst getName]
    set ranked [lsort -real -index 0 [lmap trial [dict get $trials $name] { list [expr {abs([lindex $trial 0])}] {*}$trial }]]
    lassign [lindex $ranked 0] magnitude error nodes detour
    if {$magnitude > $partition_tolerance} {
      set early [lsort -real -decreasing -index 0 [lmap trial [dict get $trials $name] { if {[lindex $trial 0] >= 0} continue; set trial }]]
      if {[llength $early]} {
        lassign [lindex $early 0] start_error start_nodes
        set length [expr {-$start_error / $detour_delay}]
        set last_length 0.0
        set last_error $start_error
        for {set trial 0} {$trial < 3 && $length > 0} {incr trial} {
          set cells [partition_branch [list $inst] $start_nodes $length]
          estimate_parasitics -placement
          sta::worst_slack_cmd max
          set error [expr {[pin_arrival $name/clk] + $latency - $target}]
          [$inst findITerm clk] disconnect
          destroy_branch $cells
          dict lappend trials $name [list $error $start_nodes $length]
          puts [format "clock structure: %s from %s with a %.0f um detour, %+.1f ps" \
            $name [[driver_of [lindex $start_nodes 0 0]] getName] $length $error]
          if {abs($error) <= $partition_tolerance / 2 || $error == $last_error} break
          set slope [expr {($error - $last_error) / ($length - $last_length)}]
          set last_length $length
          set last_error $error
          if {$slope <= 0} break
          set length [expr {$length - $error / $slope}]
        }
      }
      set ranked [lsort -real -index 0 [lmap trial [dict get $trials $name] { list [expr {abs([lindex $trial 0])}] {*}$trial }]]
      lassign [lindex $ranked 0] magnitude error nodes detour
    }
    if {$detour eq ""} { set detour 0.0 }
    partition_branch [list $inst] $nodes $detour
    puts [format "clock structure: %s fed from %s with a %.0f um detour, registers %+.1f ps from the top's mean %.1f" \
      $name [[driver_of [lindex $nodes 0 0]] getName] $detour $error $target]
  }
  foreach inst $partitions { lappend partition_pins [$inst getName]/clk }

  # axi_clk: repeaters of the structure's makeup on a serpentine up and down
  # the west region. The mux's inputs must see the arrival X at which the
  # AXI registers meet clk's: X is measured once, the mux's clk input moves
  # to the node of clk's structure that comes nearest to X, and the branch
  # takes as many repeaters as bring axi_clk nearest to X.
  global mux_clock_pin
  set axi_net [[$block findBTerm axi_clk] getNet]
  set mux_pin ""
  foreach iterm [$axi_net getITerms] {
    if {[$iterm isInputSignal]} { set mux_pin $iterm }
  }
  set mux [$mux_pin getInst]
  set mux_input [$mux getName]/[[$mux_pin getMTerm] getName]
  set start [pin_point [$block findBTerm axi_clk]]
  set low [expr {$strip + 3.0}]
  set high [expr {$strip + $partition_size - 3.0}]
  set path {}
  foreach lane {6.0 14.0 22.0 30.0 38.0} side {0 1 0 1 0} {
    lappend path [list $lane [expr {$side ? $high : $low}]] [list $lane [expr {$side ? $low : $high}]]
  }

  set cells [axi_branch $axi_net $mux_pin $start $path 2]
  set offset [expr {[mean_clock_arrival axi_clk] - [pin_arrival $mux_input axi_clk]}]
  set goal [expr {[mean_clock_arrival clk] - $offset}]
  set best ""
  set best_error 1e9
  foreach entry $levels {
    lassign $entry level arrival
    if {abs($arrival - $goal) < $best_error} {
      set best $level
      set best_error [expr {abs($arrival - $goal)}]
    }
  }
  mux_feed $best
  set errors {}
  for {set count 0} {$count <= 9} {incr count} {
    set cells [axi_branch $axi_net $mux_pin $start $path $count $cells]
    set error [expr {[pin_arrival $mux_input axi_clk] - $goal}]
    lappend errors [list $count $error]
    if {$error > 0} break
  }
  set count [lindex [lsort -real -index 1 [lmap entry $errors { list [lindex $entry 0] [expr {abs([lindex $entry 1])}] }]] 0 0]
  set cells [axi_branch $axi_net $mux_pin $start $path $count $cells]
  puts [format "clock structure: axi_clk through %d repeaters, %+.1f ps from %.1f at the mux; mux clk from level %d" \
    $count [expr {[pin_arrival $mux_input axi_clk] - $goal}] $goal $best]
  match_test_clock
  split_crossing_nets
  detailed_placement
  set_clock_ndr
  foreach net $structure_nets {
    set_dont_touch [get_nets [$net getName]]
  }
  detailed_placement

  # The partitions' and the mux's branches load the nodes that feed them,
  # which left the taps of the other half about 20 ps early (north strip,
  # run r1), so the taps are balanced once more on the whole structure
  balance_taps
  trim_partition_pins
  report_structure_skew
}

# After the last tap balance the top's mean has moved, so each partition's
# pin driver steps one size at a time toward the partition's registers
# meeting it
proc trim_partition_pins {} {
  global partition_pins tap_sizes partition_tolerance
  set block [ord::get_db_block]
  set latency [block_latency [lindex $::block_libs 0] SS]
  set best [dict create]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [mean_clock_arrival clk]
    set changed 0
    foreach pin $partition_pins {
      set error [expr {[pin_arrival $pin] + $latency - $target}]
      puts [format "clock structure: %s registers %+.1f ps from the top's mean %.1f (trim round %d)" \
        [file dirname $pin] $error $target $round]
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      set driver ""
      foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {![dict exists $best $pin] || abs($error) < [lindex [dict get $best $pin] 1]} {
        dict set best $pin [list [[$driver getMaster] getName] [expr {abs($error)}] $driver]
      }
      if {abs($error) <= $partition_tolerance / 2} continue
      set index [lsearch $tap_sizes [[$driver getMaster] getName]]
      set index [expr {$index + ($error > 0 ? 1 : -1)}]
      if {$index < 0 || $index >= [llength $tap_sizes]} continue
      $driver swapMaster [[ord::get_db] findMaster [lindex $tap_sizes $index]]
      incr changed
    }
    if {!$changed} break
  }

  # Drivers of partitions on one node move each other's arrivals, so the
  # steps need not settle: each driver keeps the size of its best round
  dict for {pin entry} $best {
    lassign $entry master error driver
    if {[[$driver getMaster] getName] ne $master} {
      $driver swapMaster [[ord::get_db] findMaster $master]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [mean_clock_arrival clk]
  foreach pin $partition_pins {
    puts [format "clock structure: %s registers %+.1f ps from the top's mean %.1f (trimmed)" \
      [file dirname $pin] [expr {[pin_arrival $pin] + $latency - $target}] $target]
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# In the test modes clk reaches the AXI registers through the mux's clk
# input, past the gates of the mux and the AXI structure. The level chosen
# for func leaves that path a feed branch and a gate longer than clk's own
# (AXI registers 160 ps late in run t19, and hold -119 ps from rst_axi_n in
# the scan modes). The feed moves to the driver of clk's structure whose
# arrival, with its branch, brings the AXI registers' mean under test_mode
# nearest clk's mean. A line through the present feed ranks the drivers
# and the six best are tried.
proc match_test_clock {} {
  global structure_nets mux_feed_cells repeater_spacing mux_point
  set block [ord::get_db_block]
  set target [mean_clock_arrival clk]
  set axi_pins {}
  dict for {tap pins} [register_taps] {
    if {[string match axistruct* $tap]} { lappend axi_pins {*}$pins }
  }
  set test_mode [get_ports test_mode]

  # The present feed: its driver, the delay per repeater of its branch
  set feed_cells $mux_feed_cells
  set source_net [[[lindex $feed_cells 0] findITerm A] getNet]
  set source_arrival [net_arrival $source_net]
  set repeaters [expr {[llength $feed_cells] - 1}]
  set_case_analysis 1 $test_mode
  set present [mean_arrival $axi_pins]
  set branch_delay [expr {[pin_arrival [[lindex $feed_cells end] getName]/Y clk] - $source_arrival}]
  set_case_analysis 0 $test_mode
  sta::worst_slack_cmd max
  set stage_delay [expr {$branch_delay / ($repeaters + 1)}]

  set ranked {}
  foreach net $structure_nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^clkstruct_(pin|root|\d)} [$driver getName]]} continue
    if {$driver in $feed_cells} continue
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set distance [expr {abs([lindex $point 0] - [lindex $mux_point 0]) + abs([lindex $point 1] - [lindex $mux_point 1])}]
    set count [expr {max(0, int(ceil($distance / $repeater_spacing)) - 1)}]
    set predicted [expr {$present + [net_arrival $net] - $source_arrival + ($count - $repeaters) * $stage_delay}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net $point]
  }
  set trials [list [list [expr {abs($present - $target)}] [expr {$present - $target}] $source_net \
    [driver_point $source_net]]]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
    lassign $entry predicted net point
    mux_feed_from $net $point
    set_case_analysis 1 $test_mode
    set error [expr {[mean_arrival $axi_pins] - $target}]
    set_case_analysis 0 $test_mode
    puts [format "clock structure: test-mode clk from %s predicted %.1f ps off, measured %+.1f" \
      [[driver_of $net] getName] $predicted $error]
    lappend trials [list [expr {abs($error)}] $error $net $point]
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] magnitude error net point
  mux_feed_from $net $point
  puts [format "clock structure: test-mode clk from %s, AXI registers %+.1f ps from the mean %.1f (were %+.1f)" \
    [[driver_of $net] getName] $error $target [expr {$present - $target}]]
}

# The place of the driver of net, in um
proc driver_point {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[driver_of $net] getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Mean clk arrival at the pins, after the parasitics of the last change
proc mean_arrival {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times [lmap pin $pins { pin_arrival $pin clk }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A chain of count repeaters from axi_clk's pin along a path to the mux
proc axi_branch {axi_net mux_pin start path count {old {}}} {
  global structure_buffer repeater_spacing
  $mux_pin disconnect
  destroy_branch $old
  set net $axi_net
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set point [walk $start $path [expr {($index + 1) * $repeater_spacing}]]
    set net [structure_cell $structure_buffer axistruct_pin_rep$index $net $point]
    lappend cells [driver_of $net]
  }
  $mux_pin connect $net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return $cells
}

# Tap drivers sized until each tap's registers meet the top's mean: the
# taps carry between 16 and 58 loads, and their drivers' delay would
# otherwise spread the registers by about 100 ps
set tap_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tap_tolerance 6.0

# The tap driver above each register: through its gate or leaf buffer to
# the tap
proc register_taps {} {
  global tap_nets
  set block [ord::get_db_block]
  set taps [dict create]
  foreach net $tap_nets {
    set tap [driver_of $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set first [$iterm getInst]
      set output [output_of $first]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set loads [[$output getNet] getITerms]
      if {[string match clkbuf_gate_* [$first getName]]} {
        set gate_output [output_of [[lindex [lmap load $loads { if {![$load isInputSignal]} continue; set load }] 0] getInst]]
        set loads [[$gate_output getNet] getITerms]
      }
      foreach load $loads {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          dict lappend taps [$tap getName] [$inst getName]/CLK
        }
      }
    }
  }
  return $taps
}

proc balance_taps {} {
  global tap_sizes tap_tolerance
  set block [ord::get_db_block]
  set taps [register_taps]
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    # Each domain's taps against that domain's mean: the AXI branch is
    # matched to clk only afterwards
    set targets [dict create clk [mean_clock_arrival clk] axi_clk [mean_clock_arrival axi_clk]]
    set target [dict get $targets clk]
    set changed 0
    set worst 0.0
    set errors {}
    dict for {name pins} $taps {
      set clock [expr {[string match axistruct* $name] ? "axi_clk" : "clk"}]
      set times [lmap pin $pins { pin_arrival $pin $clock }]
      set error [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $targets $clock]}]
      set worst [expr {max($worst, abs($error))}]
      lappend errors [list $name $error]
      if {abs($error) <= $tap_tolerance} continue
      set inst [$block findInst $name]
      set index [lsearch $tap_sizes [[$inst getMaster] getName]]
      set step [expr {$error > 0 ? 1 : -1}]
      set index [expr {min(max($index + $step, 0), [llength $tap_sizes] - 1)}]
      set master [[ord::get_db] findMaster [lindex $tap_sizes $index]]
      if {[$master getName] ne [[$inst getMaster] getName]} {
        $inst swapMaster $master
        incr changed
      }
    }
    puts [format "clock structure: tap balance round %d, worst tap %.1f ps from the mean %.1f, %d drivers resized" $round $worst $target $changed]
    if {!$changed} break
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 [lmap entry $errors { list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1] }]] 0 5] {
    lassign $entry name magnitude error
    puts [format "clock structure: tap %s (%s) %+.1f ps" $name [[[$block findInst $name] getMaster] getName] $error]
  }
}

# Register arrivals at SS by region, for the run's log
proc report_structure_skew {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk]} continue
    lassign [$inst getLocation] x y
    dict lappend regions [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [sta::time_sta_ui [lindex [dict get $times clk] 1]]
  }
  dict for {region times} $regions {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock structure: %-9s %5d registers, mean %.1f ps, from %.1f to %.1f" $region [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# The point a distance along a path of corners from a start
proc walk {start path distance} {
  set here $start
  foreach corner $path {
    set step [expr {abs([lindex $corner 0] - [lindex $here 0]) + abs([lindex $corner 1] - [lindex $here 1])}]
    if {$step >= $distance} {
      set fraction [expr {$step > 0 ? $distance / $step : 0}]
      return [list [expr {[lindex $here 0] + $fraction * ([lindex $corner 0] - [lindex $here 0])}] \
        [expr {[lindex $here 1] + $fraction * ([lindex $corner 1] - [lindex $here 1])}]]
    }
    set distance [expr {$distance - $step}]
    set here $corner
  }
  return $here
}

# Routed-clock balance, the ECO's first pass. On sign-off's extraction the
# taps of the structure and the partitions' pin drivers step one size at a
# time toward clk's mean arrival, as the tree step does on its estimate: the
# north strip's egress registers came about 10 ps early, channel 0's log
# records in the west region up to 53 ps late, and u_channel0 11 ps late
# (run r1, flat at SS), which the estimate before routing did not show.
# Leaf buffers and gate clones stay as they are. Upsizing them loaded the
# taps, and the larger gates (the DC variants) are slower, so a trial that
# stepped them drove the late groups from +61 to +131 ps in three rounds.
set eco_clock_tolerance 4.0
set eco_clock_rounds 6

# The structure driver above a clock pin: up through leaf buffers and gates
proc eco_clock_tap {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^(clkstruct|axistruct)} [$driver getName]]} { return $driver }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Each tap's registers, and each partition's clock pin under its driver
proc eco_clock_groups {} {
  global partition_masters
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $partition_masters} {
      set pin [$inst findITerm clk]
      set kind partition
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set pin [$inst findITerm CLK]
      set kind register
    } else {
      continue
    }
    if {$pin eq "NULL"} continue
    set tap [eco_clock_tap $pin]

    # A partition is moved by the copy at the head of its branch, which
    # drives the branch's long wire, so that a smaller copy always comes
    # later. Its pin driver drives only the stub to the pin: in build t30 a
    # step either way from BUFx8 took u_channel3's registers earlier.
    if {$kind eq "partition"} {
      set feed [$block findInst clkstruct_[$inst getName]_feed]
      if {$feed ne "NULL"} {
        set tap $feed
      }
    }
    if {$tap ne ""} {
      dict lappend groups [$tap getName] [list $kind [$inst getName]/[[$pin getMTerm] getName]]
    }
  }
  return $groups
}

# A register's rising clock arrival, on whichever clock reaches it
proc eco_clock_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  foreach clock {clk axi_clk} {
    if {[dict exists $times $clock]} {
      return [list $clock [sta::time_sta_ui [lindex [dict get $times $clock] 1]]]
    }
  }
  return ""
}

# Each domain's taps aim at that domain's mean before the balance, which
# stays fixed: early taps that slow down would otherwise carry the mean with
# them, away from the late taps that are already at the largest size
proc eco_balance_clock {} {
  global tap_sizes eco_clock_tolerance eco_clock_rounds block_libs
  set block [ord::get_db_block]
  set latency [block_latency [lindex $block_libs 0] SS]
  set groups [eco_clock_groups]
  set resized [dict create]
  set last_step [dict create]
  set held [dict create]
  set polarity [dict create]
  set first_sign [dict create]
  set taken_back 0
  sta::worst_slack_cmd max
  set targets [dict create clk [mean_clock_arrival clk] axi_clk [mean_clock_arrival axi_clk]]
  for {set round 0} {$round <= $eco_clock_rounds} {incr round} {
    sta::worst_slack_cmd max
    set errors {}
    dict for {driver members} $groups {
      set times {}
      foreach member $members {
        lassign $member kind pin
        set arrival [eco_clock_arrival $pin]
        if {$arrival eq ""} continue
        lassign $arrival clock time
        lappend times [expr {($kind eq "partition" ? $time + $latency : $time) - [dict get $targets $clock]}]
      }
      if {[llength $times]} {
        lappend errors [list $driver [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      }
    }
    set values [lmap entry $errors { lindex $entry 1 }]
    puts [format "clock balance: round %d, %d drivers from %+.1f to %+.1f ps about the means %.1f (clk) and %.1f (axi_clk), now %.1f and %.1f" \
      $round [llength $errors] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [dict get $targets clk] [dict get $targets axi_clk] [mean_clock_arrival clk] [mean_clock_arrival axi_clk]]
    foreach entry [lrange [lsort -real -decreasing -index 2 [lmap entry $errors { list {*}$entry [expr {abs([lindex $entry 1])}] }]] 0 4] {
      lassign $entry driver error
      puts [format "clock balance: %s (%s) %+.1f ps" $driver [[[$block findInst $driver] getMaster] getName] $error]
    }
    set changed 0
    foreach entry $errors {
      lassign $entry driver error
      set inst [$block findInst $driver]

      # A step that left a driver further from the mean is taken back, and
      # the driver steps the other way once. A partition's pin driver stands
      # at the end of a long feed wire, which its input loads, so a larger
      # one comes later: in run r2 the step of u_channel0's driver to BUFx24
      # took its pin from +18.9 to +23.4 ps.
      if {[dict exists $last_step $driver]} {
        lassign [dict get $last_step $driver] old_master old_error
        dict unset last_step $driver
        if {abs($error) > abs($old_error)} {
          $inst swapMaster [[ord::get_db] findMaster $old_master]
          incr taken_back
          incr changed
          if {[dict exists $polarity $driver] || $round == $eco_clock_rounds} {
            dict set held $driver 1
            continue
          }
          dict set polarity $driver -1
          set index [expr {[lsearch $tap_sizes $old_master] + ($old_error > 0 ? -1 : 1)}]
          if {$index < 0 || $index >= [llength $tap_sizes]} {
            dict set held $driver 1
            continue
          }
          $inst swapMaster [[ord::get_db] findMaster [lindex $tap_sizes $index]]
          dict set last_step $driver [list $old_master $old_error]
          continue
        }
      }
      if {$round == $eco_clock_rounds || [dict exists $held $driver]} continue
      if {abs($error) <= $eco_clock_tolerance} continue

      # A driver that overshot stays where it is
      set sign [expr {$error > 0 ? 1 : -1}]
      if {[dict exists $first_sign $driver] && [dict get $first_sign $driver] != $sign} continue
      dict set first_sign $driver $sign
      set master [[$inst getMaster] getName]
      set index [lsearch $tap_sizes $master]
      if {$index < 0} continue
      set index [expr {$index + $sign * ([dict exists $polarity $driver] ? -1 : 1)}]
      if {$index < 0 || $index >= [llength $tap_sizes]} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $tap_sizes $index]]
      dict set resized $driver 1
      dict set last_step $driver [list $master $error]
      incr changed
    }
    if {!$changed || $round == $eco_clock_rounds} break
  }
  puts "clock balance: [dict size $resized] drivers resized, $taken_back steps taken back"
}
