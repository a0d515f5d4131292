# Flat design for sta: both levels' netlists linked, each level's SPEF, one mode's SDC

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting FLAT_DESIGN brockville_ecc]
set dry_run [setting FLAT_DRY_RUN 0]
set work [setting FLAT_WORK build/checks/flat_timing]
if {$design eq "brockville_ecc"} {
  set levels {ecc_channel brockville_ecc}
  set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
} else {
  set levels {ecc_channel}
  set partitions {}
}

# Sign-off writes each level's final netlist and parasitics under build/signoff
proc netlist_of {level} {
  setting FLAT_NETLIST_$level build/signoff/$level/layout/final.v
}
proc spef_of {level corner} {
  string map [list CORNER $corner] [setting FLAT_SPEF_$level build/signoff/$level/parasitics/CORNER.spef]
}

proc refuse {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc sdc_of {level mode} {
  return [setting FLAT_SDC_DIR constraints]/$level.$mode.sdc
}

# A dry run reads whatever parasitics it is given and keeps the clocks ideal
proc load_flat {mode corner} {
  global design levels partitions dry_run parasitics_read

  set inputs [list [sdc_of $design $mode]]
  if {[llength $partitions]} {
    lappend inputs [sdc_of ecc_channel $mode]
  }
  foreach level $levels {
    lappend inputs [netlist_of $level]
  }
  set parasitics_read 1
  foreach level $levels {
    if {![file exists [spef_of $level $corner]]} {
      set parasitics_read 0
    }
  }
  if {!$dry_run} {
    foreach level $levels {
      lappend inputs [spef_of $level $corner]
    }
  } elseif {!$parasitics_read} {
    puts "dry run: no parasitics"
  }
  foreach file $inputs {
    if {![file exists $file]} {
      refuse "missing $file"
    }
  }

  foreach lib [concat [cell_libs $corner {RVT LVT SLVT}] [macro_libs]] {
    read_liberty $lib
  }
  foreach level $levels {
    read_verilog [netlist_of $level]
  }
  link_design $design

  # The partitions' parasitics go under each instance
  if {$parasitics_read} {
    read_spef [spef_of $design $corner]
    foreach instance $partitions {
      read_spef -path $instance [spef_of ecc_channel $corner]
    }
  }

  # The SDC's port budgets measure the propagated tree
  if {!$dry_run} {
    set ::clock_tree_built 1
  }
  read_sdc [sdc_of $design $mode]
  if {!$dry_run} {
    set_propagated_clock [all_clocks]
  }

  # The top's SDC cannot see the partitions' register files, so their derate
  # for a typical-only view comes from the partition's own SDC
  if {[llength $partitions]} {
    set stream [open [sdc_of ecc_channel $mode]]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        puts "partition derate: $line"
        eval $line
      }
    }
    close $stream
  }
}

# Drivers of loaded nets with no parasitics, or with only part of their net's.
# An input port that the netlist leaves unconnected has no net and is skipped.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    puts "unannotated: $name"
    incr count
  }
  return $count
}

# Nominal arrivals: with no derate and no uncertainty, a path's clock skew is
# the launching register's latency less the capturing one's. This changes the
# session, so it runs after every slack has been reported.
proc port_skew {corner} {
  global partitions
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]

  set inputs {in_pc* cfg_mode* rst_n out_ready log_ready mbist_start}
  set outputs {in_ready in_release* out_lane* log_valid log_record* cnt_* protocol_flags* mbist_busy mbist_refused mbist_fail*}
  set registers [dict create]
  foreach instance $partitions {
    foreach {direction patterns} [list in $inputs out $outputs] {
      set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
      set ends [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set count 0
      set worst 0.0
      set worst_pair "-"
      foreach end $ends {
        if {![$end is_check] || [$end is_gated_clock]} continue
        set from [[[[$end path] start_path] pin] instance]
        if {![llength [get_pins -quiet -of_objects $from -filter "is_register_clock == 1"]]} continue
        set to [[$end pin] instance]
        set capture [sta::time_sta_ui [$end target_clk_delay]]
        set launch [expr {$capture + [sta::time_sta_ui [$end clk_skew]]}]
        dict set registers [get_full_name $from] $from
        dict set registers [get_full_name $to] $to
        incr count
        set skew [expr {$capture - $launch}]
        if {abs($skew) >= abs($worst)} {
          set worst $skew
          set worst_pair "[get_full_name $from] -> [get_full_name $to]"
        }
      }
      puts [format "SKEW PATHS %s %s %s %d %.1f %s" $corner $instance $direction $count $worst $worst_pair]
    }
  }

  # Every register on these paths against their mean, as sign-off judges the
  # port registers of one level. Each register takes one arrival, midway
  # between early and late as the SDC's mean_clock_arrival takes it. A
  # path's own figures would give a capturing register its early arrival and
  # a launching one its late arrival less the common path's credit, which
  # moved a register by up to 18 ps with its role (run r4 at SS).
  # An ideal clock reaches every register at once, though the arrivals
  # stored at the clock pins still carry the tree's delays
  sta::worst_slack_cmd max
  set ideal [expr {![get_property [get_clocks clk] is_propagated]}]
  set arrivals [dict create]
  dict for {name instance} $registers {
    if {$ideal} {
      dict set arrivals $name 0.0
      continue
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
      if {[get_property $pin direction] eq "input"} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} {
      refuse "no clock pin on $name"
    }
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [get_full_name $clock_pin]] vertices] 0] rise]
    if {![dict exists $times clk]} {
      refuse "no rising clk arrival at [get_full_name $clock_pin]"
    }
    dict set arrivals $name [sta::time_sta_ui [lindex [dict get $times clk] 1]]
  }
  set count [dict size $arrivals]
  if {!$count} {
    puts "SKEW REGISTERS $corner 0 - - - -"
    return
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathfunc::sum {*}$values] / $count}]
  set worst 0.0
  set worst_register "-"
  dict for {register arrival} $arrivals {
    if {abs($arrival - $mean) >= abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_register $register
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "SKEW REGISTERS %s %d %.1f %.1f %.1f %s" $corner $count $mean $worst $spread $worst_register]
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# The tightest set_max_transition -clock_path of an SDC, or "" where it sets none
proc clock_path_slew_limit {sdc} {
  set limit ""
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} continue
    if {![regexp {\s(\d+(?:\.\d*)?)\s} "$line " -> value]} {
      refuse "cannot read the limit in $sdc: $line"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  close $stream
  return $limit
}

# Worst slew over every leaf pin that the clocks reach: tree buffers and
# inverters, clock gates, muxes and the registers' clock pins
proc worst_clock_slew {} {
  set worst 0.0
  set worst_pin -
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin $count]
}
