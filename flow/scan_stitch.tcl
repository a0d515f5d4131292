# Scan chain stitching by placement location

# The scan flops are split into chains of equal length across the edge that
# holds the scan pins, so each chain owns a strip of the core that starts at
# that edge. Inside a strip the chain runs away from the edge along one half
# and back along the other, so both of its ends are near the scan pins. The two stages of a synchronizer are
# stitched as one unit, first stage then second, so that no chain ends on a
# first stage and the first stage feeds only the second.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The flop whose D the first stage drives, through buffers and inverters only
proc next_stage {first} {
  set net [[$first findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set follow ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set follow [[$inst findITerm Y] getNet]
      }
    }
    if {$follow eq ""} break
    set net $follow
  }
  error "no second stage found after synchronizer flop [$first getName]"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stitch_scan_chains {chain_ports first_stage_pattern pin_edge report_file} {
  set block [ord::get_db_block]
  set chains [llength $chain_ports]

  # Units: single flops, or a synchronizer's two stages in order
  set paired {}
  set units {}
  foreach flop [scan_flops] {
    if {$first_stage_pattern ne "" && [regexp $first_stage_pattern [$flop getName]]} {
      set second [next_stage $flop]
      lappend units [list $flop $second]
      dict set paired [$second getName] 1
    }
  }
  foreach flop [scan_flops] {
    set name [$flop getName]
    if {[dict exists $paired $name]} continue
    if {$first_stage_pattern ne "" && [regexp $first_stage_pattern $name]} continue
    lappend units [list $flop]
  }
  set total [llength [scan_flops]]

  # Strips of equal flop count by x
  set located {}
  # Coordinates along the pin edge, then away from it
  foreach unit $units {
    lassign [inst_centre [lindex $unit 0]] x y
    if {$pin_edge in {west east}} {
      lappend located [list $y $x $unit]
    } else {
      lappend located [list $x $y $unit]
    }
  }
  set located [lsort -real -index 0 $located]
  set strips {}
  set strip {}
  set count 0
  set filled 0
  foreach entry $located {
    lappend strip $entry
    incr count [llength [lindex $entry 2]]
    if {[llength $strips] < $chains - 1 && $filled + $count >= round(double($total) * ([llength $strips] + 1) / $chains)} {
      lappend strips $strip
      incr filled $count
      set strip {}
      set count 0
    }
  }
  lappend strips $strip

  set report [open $report_file w]
  set lengths {}
  foreach strip $strips port_pair $chain_ports {
    lassign $port_pair scan_in scan_out

    # Away from the edge along one half of the strip, back along the other
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    set west {}
    set east {}
    foreach entry $strip {
      if {[lindex $entry 0] < $middle} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    set order [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]
    set flops [concat {*}[lmap entry $order { lindex $entry 2 }]]

    # Wiring
    set input [$block findBTerm $scan_in]
    set output [$block findBTerm $scan_out]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan ports $scan_in and $scan_out must exist"
    }
    set previous [$input getNet]
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    connect_scan_output $output $previous

    lappend lengths [llength $flops]
    puts $report "chain $scan_in -> $scan_out [llength $flops] flops"
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
  }
  close $report

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan: [llength $lengths] chains, $total flops, $shortest to $longest a chain"
  if {$longest - $shortest > 2} {
    error "scan chains are unbalanced: $shortest to $longest flops"
  }
  return $lengths
}

# The RTL ties the scan outputs low. The chain's last flop takes the tie
# cell's place, in front of the port's buffers.
proc connect_scan_output {output net} {
  set sink $output
  set tie_net [$output getNet]
  while {1} {
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$output getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      error "[$output getName] is driven by $master, not by a tie cell"
    }
    set sink [$driver findITerm A]
    set tie_net [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  remove_idle_tie $tie_net
}

proc remove_idle_tie {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
