# ECO on the final layout, timed on sign-off's own extraction. PASS=clock
# balances a level's own clock structure, PASS=setup repairs setup, slew and
# capacitance at SS, PASS=hold repairs hold in the mode of SDC at CORNER and
# routes when ROUTE is 1, PASS=finish fills, PASS=report and PASS=summary
# give figures.

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl
source $level_dir/place.tcl
source $level_dir/cts.tcl
source $level_dir/route.tcl

set pass $::env(PASS)
set ::clock_tree_built 1

# Margins against the extracted figures. The session reads the SPEF that
# sign-off times, and its slack on run b18's data was sign-off's to 0.01 ps,
# so the margins only cover the nets that the ECO reroutes.
set eco_setup_margin 5
set eco_hold_margin 2
set eco_port_buffer BUFx2_ASAP7_75t_R

set eco_route_iterations 24

# Setup is mended by Vt swaps, sizing and pin swaps, which keep the nets as
# they are. Unbuffering builds each net's tree from the global routes read
# back from the database, and at the top it stopped on gate-clone enable
# nets whose driver shares a routing cell with a load (RSZ-0074, "found
# route to 1 pins, expected 8"). Vt swaps and sizing alone took the top's
# data of run t13 from -83.8 to +8.2 ps.
set eco_setup_moves vt_swap,sizeup,swap

# The flow's global routing layers and adjustments, so that the incremental
# router works on the grid that the guides were made on
regexp {^(M\d+)-M(\d+)$} $signal_layers -> lowest highest
set upper_layers M[expr {$highest - 1}]-M$highest

proc free_test_inputs {} {
  global free_test_ports max_fanout
  set_max_fanout $max_fanout [current_design]
  foreach port $free_test_ports {
    unset_case_analysis [get_ports $port]
    set_multicycle_path -setup 10 -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }
}

# The SPEF goes in ahead of the SDC, whose port budgets count from the
# extracted clock arrivals
proc open_stage {stage corner} {
  load_stage $stage $corner
  read_spef $::env(SPEF)
  read_constraints
  set_propagated_clock [all_clocks]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Standard cells, without fill and taps
proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr count
    }
  }
  return $count
}

# An input port whose net reaches logic directly gets a buffer at its pin,
# as the flow's buffer_ports gives every port that case analysis leaves free.
# Scan stitching joins each chain's first register to its scan_in port after
# the flow's port buffers are made, and a chain without a hold buffer in
# front kept the bare connection (scan_in[39] in run t19).
proc buffer_bare_inputs {} {
  global eco_port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_port_buffer]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [get_clocks -quiet [$bterm getName]]]} continue
    # A port held by case analysis (test_mode in func) has no timing to buffer
    if {[sta::pin_case_logic_value [sta::find_pin [$bterm getName]]] in {0 1}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB)} $name]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [odb::dbInst_create $block $master eco_input_[incr count]]
    set output [odb::dbNet_create $block eco_input_${count}_net]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      $iterm disconnect
      [$inst findITerm $pin] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[pin_location $bterm [$master getWidth] [$master getHeight]]
    $buffer setPlacementStatus PLACED
    puts "input buffer at [$bterm getName]"
  }
  puts "input ports buffered: $count"
}

# Hold cells on paths that miss setup. The flow's hold repair works on the
# placement's clock estimate, and where routing moved a region's clock
# earlier, a delay cell that it put on a port's input serves no hold need
# any more and costs setup: in run t21 an HB4xp67 of 106 ps and a buffer sat
# on each egr_chN_ready, and the egress registers missed setup by 69.9 ps at
# SS. Each delay cell becomes the smallest buffer of its Vt, which keeps its
# nets (removing it stopped the incremental global route with GRT-0703), and
# the hold passes that follow put back what sign-off's extraction needs,
# where setup allows.
proc shrink_setup_hold_cells {} {
  set names [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $inst]
      if {[string match hold* $name]} { dict incr names $name }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {![regexp {^HB\d+xp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
    incr count
  }
  puts "hold cells on paths that miss setup: [dict size $names], delay cells made buffers: $count"
}

# Buffers that drive a pin over its slew limit, upsized a step a round.
# repair_design leaves a net whose driver takes a constant: the buffers of
# the tied outputs axi_rresp[0] and axi_bresp[0] drove 180 um of wire to
# their pins at 0.47 ns (run t21).
proc upsize_slew_drivers {} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < 6} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers [dict create]
    foreach {all pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
      regexp {^(.*)/([^/]+)$} $pin -> name port
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] 1 }
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
      foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
        set master [[ord::get_db] findMaster ${larger}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr changed
        break
      }
    }
    incr count $changed
    if {!$changed} break
  }
  puts "drivers upsized for slew: $count"
}

# The legal corner nearest a port's pin for a cell of the given size
proc pin_location {bterm width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  list [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Each cell's master and place, and each signal net's pins with theirs
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc changed_nets {before} {
  set old [lindex $before 1]
  set changed {}
  dict for {name pins} [lindex [snapshot] 1] {
    if {![dict exists $old $name] || [dict get $old $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc changed_cells {before} {
  set old [lindex $before 0]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $old $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $old $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      dict incr counts moved
    }
  }
  foreach name [dict keys $old] {
    if {![dict exists $seen $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

# Only new and resized cells may move: the legalizer sees every other placed
# cell locked, and they are placed again after it
proc place_changed {before} {
  set cells [lindex $before 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# One repair between the start and the end of an incremental global route,
# which gives new guides to every net whose pins changed or moved. The
# resizer drops the wires of the nets that it edits, and the wires of those
# that the legalizer changed go too, so that the detailed router takes up
# each of them whole. Old wires on a net with new guides broke its
# connectivity ("pin not visited") in an earlier trial.
proc repair_incrementally {stage repair} {
  global out signal_layers clock_layers layer_adjustment upper_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_global_routing_layer_adjustment $upper_layers 0.0
  remove_fillers
  set before [snapshot]
  set cells_before [count_cells]

  global_route -start_incremental
  uplevel #0 $repair
  place_changed $before
  set nets [changed_nets $before]
  set destroyed [destroy_wires $nets]

  # The incremental router writes no congestion report, only its warning
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion
  set congested [string match *GRT-0115* [utl::teeStringEnd]]

  set stream [open $out/reports/${stage}_changes.txt w]
  puts $stream "cells_before $cells_before"
  puts $stream "cells_after [count_cells]"
  dict for {kind count} [changed_cells $before] {
    puts $stream "cells_$kind $count"
  }
  puts $stream "nets_changed [llength $nets]"
  puts $stream "wires_destroyed $destroyed"
  puts $stream "congested $congested"
  close $stream
  set stream [open $out/reports/${stage}_nets.txt w]
  puts $stream [join $nets \n]
  close $stream
}

# The router's DRT-1231 names a pin without an access point, often on a net
# that the ECO never touched. Its wires go as well, and the router runs again.
proc blocked_nets {message} {
  set block [ord::get_db_block]
  set names {}
  foreach {all inst pin} [regexp -all -inline {([^\s/]+)/([^\s/]+)} $message] {
    set inst [$block findInst $inst]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  lsort -unique $names
}

# Signal nets named in a router report's markers, but for those on a
# non-default rule. After a stop on DRT-1231 the router's next run marked
# every clock-structure net beside a supply rail on M2 (104 markers against
# its double spacing, build t29), and routing them all again would change
# the clock that the ECO is timed on.
proc marked_nets {file} {
  set stream [open $file]
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
      lappend names $name
    }
  }
  close $stream
  lsort -unique $names
}

# REROUTE_MARKED=0 routes only the pass's own nets. In run r5 the second
# round's 61 marked nets came back from their guides with the same 79
# markers, and their new wires took a scan hop to -7.9 ps of hold at FF, so
# the third round, which follows, leaves the markers alone.
set reroute_marked [expr {![info exists ::env(REROUTE_MARKED)] || $::env(REROUTE_MARKED)}]

proc route_detail {stage} {
  global out eco_route_iterations reroute_marked
  set arguments [list -output_drc $out/reports/${stage}_drc.rpt -output_maze $out/logs/${stage}_maze.log \
    -droute_end_iter $eco_route_iterations -verbose 1]
  set rerouted 0
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    # The error names no pin: the router's log lines do
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set violations [drt::detailed_route_num_drvs]
      set names [marked_nets $out/reports/${stage}_drc.rpt]
      if {!$violations || ![llength $names] || $rerouted || !$reroute_marked || $attempt == 3} {
        return $violations
      }
      # A marker that the router's own rounds left stands on a wire that it
      # keeps repairing in place: the nets named by the markers lose their
      # wires and are routed again from their guides, once. The M2 spacing
      # marker against u_channel0's edge (build t29) came back on the same
      # net after that, so a second try would only cost another route.
      puts "detailed route left $violations markers: [llength $names] nets routed again: [join $names]"
      destroy_wires $names
      set rerouted 1
      continue
    }
    set names [blocked_nets [join [lsearch -all -inline [split $log \n] *DRT-1231*] \n]]
    if {![string match *DRT-1231* $message] || ![llength $names]} {
      error $message
    }
    puts "detailed route stopped on [llength $names] nets without pin access: [join $names]"
    destroy_wires $names
  }
  error "detailed route still stopped after $attempt attempts"
}

proc report_figures {file corner} {
  set stream [open $file w]
  puts $stream "corner $corner"
  puts $stream "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
  puts $stream "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
  puts $stream "hold_wns_ps [ps [sta::worst_slack_cmd min]]"
  puts $stream "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
  puts $stream "slew_violations [sta::max_slew_violation_count]"
  puts $stream "cap_violations [sta::max_capacitance_violation_count]"
  puts $stream "cells [count_cells]"
  puts $stream ""
  close $stream
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay min -group_path_count 20 -format end >> $file
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}

# The figure lines at the head of a report
proc read_figures {file} {
  set figures [dict create]
  set stream [open $file]
  while {[gets $stream line] > 0} {
    if {![regexp {^(\w+) (.+)$} $line -> name value]} {
      error "$file: unreadable figure line '$line'"
    }
    dict set figures $name $value
  }
  close $stream
  return $figures
}

proc router_markers {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# The global router must listen while cells are swapped, or it crashes on
# the swap's callback (GlobalRouter::addDirtyNet, signal 11). Its new guides
# are never used.
proc vt_listen {} {
  global signal_layers clock_layers layer_adjustment upper_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_global_routing_layer_adjustment $upper_layers 0.0
  global_route -start_incremental
}

if {$pass eq "report"} {
  set when [expr {$::env(SOURCE) eq "9_eco" ? "after" : "before"}]
  set mode [expr {$::env(SDC) eq "constraints/$design.func.sdc" ? "" : "scan_"}]
  open_stage $::env(SOURCE) $::env(CORNER)
  report_figures $out/reports/9_eco_${when}_$mode$::env(CORNER).txt $::env(CORNER)

} elseif {$pass eq "setup"} {
  open_stage $::env(SOURCE) SS
  free_test_inputs
  set stage $::env(STAGE)
  repair_incrementally $stage {
    buffer_bare_inputs
    shrink_setup_hold_cells
    repair_design -slew_margin 0 -cap_margin 0
    upsize_slew_drivers
    set_flow_dont_use 1
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence $eco_setup_moves -verbose
    set_flow_dont_use
  }
  save_stage $stage

} elseif {$pass eq "clock"} {
  # A level with its own clock structure balances it on the extraction
  # before any hold repair, in the functional mode
  open_stage $::env(SOURCE) SS
  free_test_inputs
  set stage $::env(STAGE)
  repair_incrementally $stage {
    eco_balance_clock
  }
  save_stage $stage

} elseif {$pass eq "vt"} {
  # Setup by Vt swaps alone, on the routed layout. A swap between flavours
  # keeps the cell's outline and pins, so no wire needs to change. In run r5
  # the third round's route, which cleared the second round's markers in
  # channel 0's egress slice, left egr_ch0_lane1_data[46] at -0.2 ps at SS.
  # The resizer drops the wires of every cell that it swaps (134 nets for
  # 37 swaps in r5), so this session only chooses the swaps, and PASS=vt_apply
  # makes them on the untouched layout.
  open_stage $::env(SOURCE) SS
  free_test_inputs
  set stage $::env(STAGE)
  set before [snapshot]
  vt_listen
  set_flow_dont_use 1
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap -verbose
  set_flow_dont_use
  set swaps {}
  dict for {name entry} [lindex $before 0] {
    set inst [[ord::get_db_block] findInst $name]
    set old [lindex $entry 0]
    set new [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_\w+$} $old {}] ne [regsub {_ASAP7_75t_\w+$} $new {}] || [lrange $entry 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      error "$name changed from $old to $new or moved, which a Vt swap must not do"
    }
    if {$old ne $new} {
      lappend swaps "$name $new"
    }
  }
  set stream [open $out/reports/${stage}_swaps.txt w]
  puts -nonewline $stream [join [lmap swap $swaps { string cat $swap \n }] ""]
  close $stream
  set stream [open $out/reports/${stage}_changes.txt w]
  puts $stream "cells_before [count_cells]"
  puts $stream "cells_after [count_cells]"
  dict for {kind count} [changed_cells $before] {
    puts $stream "cells_$kind $count"
  }
  puts $stream "nets_changed 0"
  puts $stream "wires_destroyed 0"
  puts $stream "congested 0"
  close $stream
  puts "Vt swaps chosen: [llength $swaps]"

} elseif {$pass eq "vt_apply"} {
  load_stage $::env(SOURCE) SS
  set stage $::env(STAGE)
  vt_listen
  set block [ord::get_db_block]
  set stream [open $out/reports/${stage}_swaps.txt]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr count
  }
  close $stream
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets lost their wires, among them [lrange $unrouted 0 9]"
  }
  puts "Vt swaps made: $count, every net keeps its wire"
  save_stage $stage

} elseif {$pass eq "hold"} {
  # Hold in one mode at one corner a session. The earlier passes' nets have
  # their new guides and no wires yet: the last pass (ROUTE=1) routes them
  # all in one detailed route.
  set stage $::env(STAGE)
  open_stage $::env(SOURCE) $::env(CORNER)
  if {$::env(SDC) eq "constraints/$design.func.sdc"} {
    free_test_inputs
  } elseif {[info exists eco_test_input_margin]} {
    set inputs {}
    set scan_inputs {}
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      if {$name in {clk axi_clk test_mode}} continue
      if {[info exists eco_scan_input_margin] && [string match scan_in* $name]} {
        lappend scan_inputs $port
      } else {
        lappend inputs $port
      }
    }
    set_input_delay -min [expr {-$eco_test_input_margin}] {*}[at_mean_arrival clk] $inputs
    if {[llength $scan_inputs]} {
      set_input_delay -min [expr {-$eco_scan_input_margin}] {*}[at_mean_arrival clk] $scan_inputs
    }
  }
  set_flow_dont_use
  repair_incrementally $stage {
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  }
  if {$::env(ROUTE)} {
    set unrouted [unrouted_nets]
    set stream [open $out/reports/${stage}_route.txt w]
    puts $stream "nets_unrouted [llength $unrouted]"
    if {[llength $unrouted]} {
      set violations [route_detail ${stage}_route]
      puts "detailed route violations: $violations"
      puts $stream "router_violations $violations"
      puts $stream "nets_unrouted_after [llength [unrouted_nets]]"
    }
    close $stream
  }
  save_stage $stage

} elseif {$pass eq "finish"} {
  load_stage $::env(SOURCE) SS
  set block [ord::get_db_block]
  report_vt_share $out/reports/9_eco_vt.txt

  # Filler of the Vt flavour around each gap, as in the final stage
  set fill_cells {}
  foreach vt $flow_vts {
    set tag [dict get $vt_lef_tag $vt]
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set free 0
  foreach row [$block getRows] {
    incr free [$row getSiteCount]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr free [expr {-[[$inst getMaster] getWidth] / $site_width}]
    }
  }
  puts "free sites after fill: $free"
  if {$free != 0} {
    error "$free row sites are left without a cell"
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire, among them [lrange $unrouted 0 9]"
  }

  write_def $out/9_eco.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/9_eco.v
  report_cell_usage -file $out/reports/9_eco_cells.txt

  # GDS as in the final stage, with its own copy of the technology whose LEF
  # paths are absolute
  set lefs [concat [list $tech_lef] [cell_lefs $flow_vts] [macro_lefs] $block_lefs]
  set stream [open $platform_dir/KLayout/asap7.lyt]
  set technology [read $stream]
  close $stream
  set entries [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""]
  regsub {<lef-files>.*?</lef-files>} $technology $entries technology
  set stream [open $out/9_eco.lyt w]
  puts -nonewline $stream $technology
  close $stream
  set gds_files [lmap vt $flow_vts { string cat $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_220121a.gds }]
  if {[info exists ::env(BLOCK_GDS)]} {
    lappend gds_files {*}$::env(BLOCK_GDS)
  }
  set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*|fakeram.*}
  exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $out/9_eco.def] \
    -rd in_files=[join [lmap file $gds_files { file normalize $file }] " "] -rd seal_file= \
    -rd out_file=[file normalize $out/9_eco.gds] -rd tech_file=[file normalize $out/9_eco.lyt] \
    -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  # The database last, so that make sees no final layout of a failed pass
  save_stage 9_eco

} elseif {$pass eq "summary"} {
  set before_ss [read_figures $out/reports/9_eco_before_SS.txt]
  set before_ff [read_figures $out/reports/9_eco_before_FF.txt]
  set after_ss [read_figures $out/reports/9_eco_after_SS.txt]
  set after_ff [read_figures $out/reports/9_eco_after_FF.txt]
  foreach when {before after} {
    foreach corner {SS FF} {
      set scan_${when}_$corner [read_figures $out/reports/9_eco_${when}_scan_$corner.txt]
    }
  }
  set passes {}
  set routes {}
  foreach stage $::env(STAGES) {
    lappend passes $stage [read_figures $out/reports/${stage}_changes.txt]
    if {[file exists $out/reports/${stage}_route.txt]} {
      lappend routes $stage [read_figures $out/reports/${stage}_route.txt]
    }
  }
  if {![llength $routes]} {
    error "no pass of the ECO routed"
  }

  # Router markers before are the flow's last detailed route's. Without
  # an ECO route they stand as they were.
  set markers_before [router_markers $out/reports/7_route_drc.rpt]
  set markers_after $markers_before
  foreach {stage route} $routes {
    if {[dict exists $route router_violations]} {
      set markers_after [dict get $route router_violations]
    }
  }

  set rows [list \
    [list "setup WNS at SS (ps)" [dict get $before_ss setup_wns_ps] [dict get $after_ss setup_wns_ps]] \
    [list "setup TNS at SS (ps)" [dict get $before_ss setup_tns_ps] [dict get $after_ss setup_tns_ps]] \
    [list "hold WNS at FF (ps)" [dict get $before_ff hold_wns_ps] [dict get $after_ff hold_wns_ps]] \
    [list "hold TNS at FF (ps)" [dict get $before_ff hold_tns_ps] [dict get $after_ff hold_tns_ps]] \
    [list "hold WNS at SS (ps)" [dict get $before_ss hold_wns_ps] [dict get $after_ss hold_wns_ps]] \
    [list "scan hold WNS at SS (ps)" [dict get $scan_before_SS hold_wns_ps] [dict get $scan_after_SS hold_wns_ps]] \
    [list "scan hold WNS at FF (ps)" [dict get $scan_before_FF hold_wns_ps] [dict get $scan_after_FF hold_wns_ps]] \
    [list "slew violations at SS" [dict get $before_ss slew_violations] [dict get $after_ss slew_violations]] \
    [list "slew violations at FF" [dict get $before_ff slew_violations] [dict get $after_ff slew_violations]] \
    [list "capacitance violations at SS" [dict get $before_ss cap_violations] [dict get $after_ss cap_violations]] \
    [list "capacitance violations at FF" [dict get $before_ff cap_violations] [dict get $after_ff cap_violations]] \
    [list "cells" [dict get $before_ss cells] [dict get $after_ss cells]] \
    [list "router violations" $markers_before $markers_after]]

  set stream [open $out/reports/9_eco_summary.txt w]
  puts $stream "$design: ECO from 8_final to 9_eco, each timed on sign-off's extraction\n"
  puts $stream [format "%-30s %10s %10s" figure before after]
  foreach row $rows {
    puts $stream [format "%-30s %10s %10s" {*}$row]
  }
  puts $stream ""
  foreach {name figures} $passes {
    puts $stream [format "%-18s %d cells added, %d removed, %d resized, %d moved; %d nets changed%s" \
      $name [dict get $figures cells_added] [dict get $figures cells_removed] [dict get $figures cells_resized] \
      [dict get $figures cells_moved] [dict get $figures nets_changed] \
      [expr {[dict get $figures congested] ? "; global route left congestion (GRT-0115)" : ""}]]
  }
  foreach {stage route} $routes {
    puts $stream "detailed route in $stage: [dict get $route nets_unrouted] nets routed"
  }
  close $stream
  puts [exec cat $out/reports/9_eco_summary.txt]
}
