# Checks of a placed level for CI: one mode's SDC (CHECK_SDC) reads without a
# warning and leaves no endpoint unconstrained, the macros are legal and every
# supply pin is on its net. Reads CHECK_DB (default: the level's 5_place.odb)
# and exits 1 on any failure.

source $::env(FLOW_DIR)/common.tcl
source $level_dir/pdn.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/5_place.odb"}]
set failures 0
proc write_text {file text} {
  set handle [open $file w]
  puts $handle $text
  close $handle
}

proc result {name ok detail} {
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_libs
read_db $db_file
set block [ord::get_db_block]

# Constraints. A warning while reading (a name that matches nothing, above
# all) fails, and so does any unconstrained endpoint.
set sdc $::env(CHECK_SDC)
set mode [lindex [split [file tail $sdc] .] 1]
set log $out/reports/ci_sdc_$mode.log
utl::teeStringBegin
set caught [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
write_text $log $text
set warnings [regexp -all -line {^(\[WARNING|Warning)} $text]
result sdc_$mode [expr {!$caught && $warnings == 0}] \
  [expr {$caught ? "reading stopped: $message" : "$warnings warnings reading $sdc (see $log)"}]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, and
# would call every register behind it unclocked. In shift mode the gates are
# timed with SE low instead, which times the same edges.
if {$mode eq "scan_shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement
set report $out/reports/ci_unconstrained_$mode.txt
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set text [utl::teeStringEnd]

# An asynchronous input has no input delay by design, and it and the first
# stage it feeds count as constrained when a set_max_delay bounds the path.
# An input that reaches no register or port in this mode (axi_clk behind the
# test clock mux stops at the mux) leaves nothing unconstrained.
proc bounded {option object} {
  utl::redirectStringBegin
  report_checks $option $object -path_delay max -unconstrained -group_path_count 20
  set text [utl::redirectStringEnd]
  if {[regexp {Path Group: path delay} $text]} {
    return 1
  }
  set ends [regexp -all -inline -line {^Endpoint: .*$} $text]
  expr {$option eq "-from" && [llength [lsearch -all -inline -not $ends "*(internal pin)*"]] == 0}
}
set findings 0
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb kind]} {
    continue
  }
  if {![regexp {^  (\S+)$} $line -> item]} continue
  if {[string match "input port*missing set_input_delay" $kind] && [llength [get_ports -quiet $item]] && [bounded -from [get_ports $item]]} continue
  if {[string match "unconstrained endpoint*" $kind] && [llength [get_pins -quiet $item]] && [bounded -to [get_pins $item]]} continue
  incr findings
}
utl::teeStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 100
write_text $report "$text\n[utl::teeStringEnd]"
result constrained_$mode [expr {$findings == 0}] "$findings findings of check_setup that no set_max_delay bounds (see $report)"

# Macros: placed and fixed inside the core, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$macro getName]: [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$macro getName]: outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend problems "[$macro getName]: off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] [$macro getName]] < 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
set report $out/reports/ci_placement.txt
set legal [expr {![catch {check_placement -verbose -report_file_name $report} message]}]
result macros [expr {![llength $problems]}] "[llength $macros] macros [lrange $problems 0 4]"
result legal_placement $legal [expr {$legal ? "check_placement clean" : $message}]

# Supplies: every supply pin on a net of its kind, and each grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
    }
  }
}
result supply_pins [expr {$open_pins == 0}] "$open_pins supply pins off their net"
foreach net {VDD VSS} {
  set caught [catch {check_power_grid -net $net {*}$grid_check_options} message]
  result grid_$net [expr {!$caught}] [expr {$caught ? $message : "connected"}]
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failing checks in $db_file"
exit [expr {$failures ? 1 : 0}]
