# Session setup shared by the OpenROAD stages

source $::env(FLOW_DIR)/platform.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# Every Vt flavour is read: SLVT stays behind dont_use until timing repair
set flow_vts {RVT LVT SLVT}

# Hardened blocks of this level (their abstract LEF and timing views)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]

proc read_lefs {} {
  global tech_lef flow_vts block_lefs
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $flow_vts] [macro_lefs] $block_lefs] {
    read_lef $lef
  }
}

proc read_libs {{corner SS}} {
  global flow_vts block_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner $flow_vts] [macro_libs]] {
    read_liberty $lib
  }
  foreach lib $block_libs {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# The kit's dont_use list, and SLVT unless with_slvt is set
proc set_flow_dont_use {{with_slvt 0}} {
  global dont_use
  set slvt [get_lib_cells -quiet */*_ASAP7_75t_SL]
  if {$with_slvt} {
    unset_dont_use $slvt
  } else {
    set_dont_use $slvt
  }
  foreach pattern $dont_use {
    set matches [get_lib_cells -quiet */$pattern]
    if {[llength $matches]} {
      set_dont_use $matches
    }
  }
}

# Open the database of an earlier stage with its timing views
proc load_stage {stage {corner SS}} {
  global out
  read_libs $corner
  read_db $out/$stage.odb
}

# A hardened block's registers are clocked its own latency after its clock
# pin (from its hand-off views, in ps)
proc block_latency {lib corner} {
  set stream [open [string map [list CORNER $corner .lib .latency] $lib]]
  set latency [string trim [read $stream]]
  close $stream
  return $latency
}

# Before the tree, each block's clock pin is ideally that latency early, so
# that the paths into and out of the block are placed against the schedule
# that the tree will build
proc read_constraints {} {
  global platform_dir block_libs
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  foreach lib $block_libs {
    set master [regsub {_CORNER\.lib$} [file tail $lib] {}]
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "name == clk"]
    if {![llength $pins]} continue
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      unset_clock_latency $pins
    } else {
      set_clock_latency [expr {-[block_latency $lib SS]}] $pins
    }
  }
}

# A buffer whose input comes from a tie cell
proc tied_input {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
}

# Cell counts by Vt flavour, for the SLVT share
proc report_vt_share {file} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
    incr total
  }
  set handle [open $file w]
  dict for {vt count} $counts {
    puts $handle [format "%-6s %7d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $handle
  return $counts
}
