# Flat setup and hold of brockville_ecc through its four partitions
set script [file normalize [info script]]
source [file join [file dirname $script] flat_load.tcl]

set modes [setting FLAT_MODES {func scan_shift scan_capture}]
set corners [setting FLAT_CORNERS {SS FF}]

# One session per mode and corner, so that no constraint or load carries over
if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $work
  set failed 0
  set rows {}
  set skews {}
  set unannotated_names {}
  foreach mode $modes {
    foreach corner $corners {
      set log $work/$design.$mode.$corner.log
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      catch {exec timeout 3600 sta -no_init -no_splash -threads 4 -exit $script > $log 2>@1}
      set result ""
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        if {[string match "FLAT RESULT *" $line] || [string match "FLAT FAIL*" $line]} {
          set result $line
        } elseif {[string match "SKEW REGISTERS *" $line]} {
          lappend skews $line
        } elseif {[string match "unannotated: *" $line] && [llength $unannotated_names] < 20} {
          lappend unannotated_names "$line ($mode $corner)"
        }
      }
      close $handle
      if {[regexp {^FLAT RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $result -> - - setup hold unannotated verdict]} {
        lappend rows [list $mode $corner $setup $hold $unannotated $verdict]
        if {$verdict ne "met"} {
          set failed 1
        }
      } else {
        lappend rows [list $mode $corner - - - [expr {$result eq "" ? "no result, see $log" : $result}]]
        set failed 1
      }
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

  puts [format "%-13s %-6s %12s %12s %12s  %s" mode corner "setup (ps)" "hold (ps)" unannotated verdict]
  foreach row $rows {
    puts [format "%-13s %-6s %12s %12s %12s  %s" {*}$row]
  }

  foreach line $unannotated_names {
    puts $line
  }

  # Reported here, judged by checks/targets.py
  if {[llength $skews]} {
    puts ""
    puts [format "%-6s %9s %9s %14s %10s  %s" corner registers "mean (ps)" "from mean (ps)" "spread" register]
    foreach line $skews {
      puts [format "%-6s %9s %9s %14s %10s  %s" {*}[lrange $line 2 end]]
    }
  }
  if {$dry_run} {
    puts "FLAT TIMING DRY RUN: inputs that are not final, ideal clocks; these are not sign-off figures"
    exit $failed
  }
  if {$failed} {
    puts "FLAT TIMING FAIL"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
load_flat $mode $corner

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_tns -digits 1

if {!$parasitics_read} {
  set unannotated -
} else {
  set unannotated [unannotated_drivers]
}

set problems {}
if {$setup < 0 || $hold < 0} {
  lappend problems negative_slack
}
if {$unannotated ne "-" && $unannotated > 0} {
  lappend problems unannotated_nets
}
set verdict [expr {[llength $problems] ? [join $problems ,] : "met"}]
puts [format "FLAT RESULT %s %s %.1f %.1f %s %s" $mode $corner $setup $hold $unannotated $verdict]

if {$mode eq "func" && [llength $partitions] && !$dry_run} {
  port_skew $corner
}
