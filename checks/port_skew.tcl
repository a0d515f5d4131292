# Clock skew across each partition boundary, seen flat: on every path
# between a register of the top and a register of a partition, the clock
# arrival at the capturing register against that at the launching one
source [file join [file dirname [info script]] flat_load.tcl]

set corner [setting FLAT_CORNER SS]
load_flat func $corner
if {[setting FLAT_CLOCKS propagated] eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {![llength $partitions]} {
  refuse "port skew needs the top and its partitions"
}

# Nominal arrivals: with no derate and no uncertainty, a path's clock skew
# is the launching register's latency less the capturing one's
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set inputs {in_pc* cfg_mode* rst_n out_ready log_ready mbist_start}
set outputs {in_ready in_release* out_lane* log_valid log_record* cnt_* protocol_flags* mbist_busy mbist_refused mbist_fail*}
set latencies {}
foreach instance $partitions {
  foreach {direction patterns} [list in $inputs out $outputs] {
    set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count 0
    set worst 0.0
    set worst_pair "-"
    set sum 0.0
    foreach end $ends {
      set from [[[[$end path] start_path] pin] instance]
      if {![llength [get_pins -quiet -of_objects $from -filter "is_register_clock == 1"]]} continue
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set launch [expr {$capture + [sta::time_sta_ui [$end clk_skew]]}]
      set skew [expr {$capture - $launch}]
      lappend latencies $launch $capture
      incr count
      set sum [expr {$sum + $skew}]
      if {abs($skew) >= abs($worst)} {
        set worst $skew
        set worst_pair "[get_full_name $from] -> [get_full_name [[$end pin] instance]]"
      }
    }
    set mean [expr {$count ? $sum / $count : 0.0}]
    puts [format "SKEW RESULT %s %s %s %d %.1f %.1f %s" $corner $instance $direction $count $worst $mean $worst_pair]
  }
}

# Ideal clocks give every register the same arrival, which proves nothing
set spread [expr {[llength $latencies] ? [tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies] : 0.0}]
puts [format "SKEW SPREAD %s %.1f" $corner $spread]
