# Routing. PASS=global routes globally and repairs setup at SS, PASS=hold
# repairs hold with only FF loaded, PASS=detail routes in detail.

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl
source $level_dir/place.tcl
source $level_dir/cts.tcl
source $level_dir/route.tcl

set pass $::env(PASS)
set ::clock_tree_built 1

# Rounds of rip-up for overflow
set congestion_iterations 15

# The detailed router came down to 5 violations by its 31st round and then
# spent half an hour in stubborn-tile rounds, to round 43, without removing
# them: stop at 24 and leave the rest to the routing check.
set detail_route_iterations 24

# The two highest signal layers keep all their tracks. With the level's
# adjustment on them as well, the mouths of the macro row's pin channels
# overflowed (62) while M5 stood at 20% use overall, and 60 rounds of rip-up
# still left 37. At 0.10 the overflow was gone on one placement and back to
# 48 on the next; at 0 it is gone.
regexp {^(M\d+)-M(\d+)$} $signal_layers -> lowest highest
set upper_layers M[expr {$highest - 1}]-M$highest
set upper_layer_adjustment 0.0

proc free_test_inputs {} {
  global free_test_ports max_fanout
  set_max_fanout $max_fanout [current_design]
  foreach port $free_test_ports {
    unset_case_analysis [get_ports $port]
    set_multicycle_path -setup 10 -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }
}

# Constraints against the routed estimate: the mean arrival that the port
# budgets count from needs the parasitics in place before the SDC is read
proc constrain {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  read_constraints
  free_test_inputs
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc report_stage {stage corner} {
  global out
  set file $out/reports/${stage}_$corner.txt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_clock_skew >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Global route with the level's layers. The overflow is the sum over the
# congestion report's markers, which the router writes only where some is
# left.
proc route_globally {report} {
  global out signal_layers clock_layers layer_adjustment congestion_iterations upper_layers upper_layer_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
  set file $out/reports/${report}_congestion.rpt
  file delete $file
  global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose -congestion_report_file $file
  set overflow 0
  if {[file exists $file]} {
    set stream [open $file]
    foreach {all count} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
      incr overflow $count
    }
    close $stream
  }
  puts "global route overflow: $overflow"
  return $overflow
}

proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}

if {$pass eq "global"} {
  # The router takes the clock nets from the timer, so the constraints come
  # first: without them the tree was routed as signals, down to M2
  load_stage 6_cts SS
  if {[info procs level_route_obstructions] ne ""} {
    level_route_obstructions
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  read_constraints
  set_propagated_clock [all_clocks]
  set overflow [route_globally 7_1_grt]
  constrain
  report_stage 7_1_grt_before SS

  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  reroute_changed
  estimate_parasitics -global_routing
  set_flow_dont_use 1
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -verbose
  set_flow_dont_use
  reroute_changed
  estimate_parasitics -global_routing
  report_stage 7_1_grt SS
  report_vt_share $out/reports/7_1_grt_vt.txt
  save_stage 7_1_grt
  if {$overflow > 0} {
    error "global route leaves $overflow overflow: see $out/reports/7_1_grt_congestion.rpt"
  }
} elseif {$pass eq "hold"} {
  load_stage 7_1_grt FF
  constrain
  set_flow_dont_use
  report_stage 7_2_before_hold FF
  # A level may free the kit's hold buffers (HB*xp67), which the general
  # dont-use list bars, for this repair only
  if {[info exists hold_cells]} {
    foreach pattern $hold_cells {
      unset_dont_use [get_lib_cells */$pattern]
    }
  }
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  reroute_changed
  estimate_parasitics -global_routing
  report_stage 7_2_grt FF
  save_stage 7_2_grt
} else {
  load_stage 7_2_grt SS
  constrain
  report_stage 7_3_before_route SS
  detailed_route -output_drc $out/reports/7_route_drc.rpt -output_maze $out/logs/7_route_maze.log \
    -droute_end_iter $detail_route_iterations -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "detailed route violations: $violations"
  save_stage 7_route
}
