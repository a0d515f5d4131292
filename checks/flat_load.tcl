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

# A dry run reads whatever parasitics it is given and keeps the clocks ideal
proc load_flat {mode corner} {
  global design levels partitions dry_run parasitics_read

  set inputs [list constraints/$design.$mode.sdc]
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
  read_sdc constraints/$design.$mode.sdc
  if {!$dry_run} {
    set_propagated_clock [all_clocks]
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
