# Clock tree and post-tree repair. PASS=tree builds the tree and repairs
# setup at SS; PASS=hold repairs hold with only FF loaded.

source $::env(FLOW_DIR)/common.tcl
source $level_dir/floorplan.tcl
source $level_dir/place.tcl
source $level_dir/cts.tcl

set pass $::env(PASS)

# Test inputs free, as in placement
proc free_test_inputs {} {
  global free_test_ports max_fanout
  set_max_fanout $max_fanout [current_design]
  foreach port $free_test_ports {
    unset_case_analysis [get_ports $port]
    set_multicycle_path -setup 10 -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }
}

# The platform's clock wire is 51 ohm/um. The tree runs on M4 to M6, and M5's
# own figures are much nearer the truth. A level may set figures of its own.
if {![info exists clock_wire_rc]} {
  set clock_wire_rc {-layer M5}
}
proc set_clock_wire_rc {} {
  global clock_wire_rc
  set_wire_rc -clock {*}$clock_wire_rc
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

# Sinks in groups of at most size and at most diameter across (database
# units), split at the median of the longer side
proc cluster_sinks {sinks size {diameter 0}} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && ($diameter <= 0 || $width + $height <= $diameter)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [cluster_sinks [lrange $sorted $half end] $size $diameter]
}

proc split_clock_gate {gate} {
  global gate_cluster_size gate_cluster_diameter gate_clone_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_clone_master]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  set diameter [expr {$gate_cluster_diameter * [$block getDbUnitsPerMicron]}]
  set clusters [cluster_sinks $sinks $gate_cluster_size $diameter]
  set name [$gate getName]
  set index 0
  foreach cluster $clusters {
    set clone [odb::dbInst_create $block $master ${name}_leaf$index]
    set net [odb::dbNet_create $block ${name}_gclk$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $cluster]
    $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $clone setPlacementStatus PLACED
    incr index
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated

  puts "clock gate $name: [llength $sinks] registers on $index clones"
}

# The enable of a split gate reaches its clones through one buffer for each
# group of them, placed among them
proc buffer_gate_enable {name} {
  global enable_group_size enable_buffer
  set block [ord::get_db_block]
  set enable [[[ord::get_db_block] findInst ${name}_leaf0] findITerm ENA]
  set enable [$enable getNet]
  set pins {}
  foreach iterm [$enable getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [list $x $y $iterm]
    }
  }
  if {[llength $pins] > $enable_group_size} {
    set buffer_master [[ord::get_db] findMaster $enable_buffer]
    set group 0
    foreach cluster [cluster_sinks $pins $enable_group_size] {
      set buffer [odb::dbInst_create $block $buffer_master ${name}_ena$group]
      set net [odb::dbNet_create $block ${name}_ena${group}_net]
      [$buffer findITerm A] connect $enable
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach pin $cluster {
        lassign $pin x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      incr group
    }
  }
}

# A late port's logic: every cell between the port and the registers and
# clock gates that it reaches, those registers too, moves to the middle of
# the gates
proc port_cone {net depth cone_name gates_name} {
  upvar $cone_name cone $gates_name gates
  if {$depth == 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      dict set gates [$inst getName] $inst
      continue
    }
    if {[$master isBlock] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    if {[$master isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        port_cone [$output getNet] [expr {$depth - 1}] cone gates
      }
    }
  }
}

proc pull_port_cone {port depth} {
  set block [ord::get_db_block]
  set cone [dict create]
  set gates [dict create]
  port_cone [[$block findBTerm $port] getNet] $depth cone gates
  if {![dict size $gates]} {
    puts "$port reaches no clock gate"
    return
  }
  set sum_x 0
  set sum_y 0
  dict for {name gate} $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [dict size $gates]}]
  set y [expr {$sum_y / [dict size $gates]}]
  dict for {name inst} $cone {
    $inst setLocation $x $y
  }
  puts "$port: [dict size $cone] cells moved next to [dict size $gates] clock gates"
}

# Late select. Synthesis buried a late port five gates deep in the logic
# that it selects with. Each register or clock gate input that the port
# reaches is rebuilt as port ? f1 : f0, where f1 and f0 are copies of that
# logic with the port tied high and low, reduced wherever a gate turns
# constant. The function stays exactly the same.
proc cell_functions {} {
  global flow_vts
  set functions {}
  foreach lib [cell_libs SS $flow_vts] {
    set stream [open |[list zcat -f $lib]]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell \((\w+)\)} $line -> cell]} continue
      if {[regexp {^\s*pin \((\w+)\)} $line -> pin]} continue
      if {[regexp {^\s*function : "([^"]*)"} $line -> function]} {
        dict set functions $cell [list $pin $function]
      }
    }
    close $stream
  }
  return $functions
}

proc evaluate {function values} {
  set expression [string map {* && + ||} $function]
  regsub -all {([A-Za-z_]\w*)} $expression {[dict get $values \1]} expression
  expr [subst $expression]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# The leaf net whose driver lies nearest to a point, and its distance
proc nearest_leaf_net {leaf_nets x y} {
  set best ""
  set best_distance 1e12
  foreach entry $leaf_nets {
    lassign $entry net location
    lassign $location driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Logic cells driven from net within depth
proc forward_cells {net depth cells_name} {
  upvar $cells_name cells
  if {$depth == 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_logic $inst] || [dict exists $cells [$inst getName]]} continue
    dict set cells [$inst getName] $inst
    forward_cells [[output_of $inst] getNet] [expr {$depth - 1}] cells
  }
}

# The cells of within that lie behind net
proc backward_cells {net within cells_name} {
  upvar $cells_name cells
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $within [$driver getName]] || [dict exists $cells [$driver getName]]} return
  dict set cells [$driver getName] $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      backward_cells [$iterm getNet] $within cells
    }
  }
}

proc tie_net {value} {
  global tie_high tie_low late_ties
  if {![dict exists $late_ties $value]} {
    set block [ord::get_db_block]
    lassign [expr {$value ? $tie_high : $tie_low}] master pin
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] late_tie$value]
    set net [odb::dbNet_create $block late_tie${value}_net]
    [$inst findITerm $pin] connect $net
    set core [$block getCoreArea]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    dict set late_ties $value $net
  }
  dict get $late_ties $value
}

proc tie_value {net} {
  global late_ties
  dict for {value tie} $late_ties {
    if {[$net getName] eq [$tie getName]} {
      return $value
    }
  }
  return ""
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  expr {[llength [$net getBTerms]] > 0}
}

# Removes the cells of cells whose output drives nothing, until none is left
proc sweep {cells_name} {
  upvar $cells_name cells
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cells {
      set output [[output_of $inst] getNet]
      if {$output ne "NULL" && [has_loads $output]} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      dict unset cells $name
      set changed 1
    }
  }
}

# A copy of cone with the late net tied to value; returns the net that stands
# for net
proc tied_copy {cone late net value tag location} {
  global cell_function
  set block [ord::get_db_block]
  set copies {}
  dict for {name inst} $cone {
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_$tag]
    [output_of $copy] connect [odb::dbNet_create $block ${name}_${tag}_net]
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    dict set copies $name $copy
  }
  dict for {name inst} $cone {
    set copy [dict get $copies $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [$iterm getNet]
      set driver [driver_of $source]
      if {[$source getName] eq [$late getName]} {
        set source [tie_net $value]
      } elseif {$driver ne "" && [dict exists $copies [$driver getName]]} {
        set source [[output_of [dict get $copies [$driver getName]]] getNet]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $source
    }
  }
  set result_name [[driver_of $net] getName]
  set result [[output_of [dict get $copies $result_name]] getNet]

  # Gates whose output no longer changes give way to a tie
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name copy} $copies {
      lassign [dict get $cell_function [[$copy getMaster] getName]] pin function
      set fixed {}
      set free {}
      foreach iterm [$copy getITerms] {
        if {![$iterm isInputSignal]} continue
        set tied [tie_value [$iterm getNet]]
        if {$tied ne ""} {
          dict set fixed [[$iterm getMTerm] getName] $tied
        } else {
          lappend free [[$iterm getMTerm] getName]
        }
      }
      if {![dict size $fixed]} continue
      set results {}
      for {set bits 0} {$bits < (1 << [llength $free])} {incr bits} {
        set values $fixed
        set position 0
        foreach input $free {
          dict set values $input [expr {($bits >> $position) & 1}]
          incr position
        }
        dict set results [evaluate $function $values] 1
      }
      if {[dict size $results] > 1} continue
      set output [[output_of $copy] getNet]
      set tie [tie_net [lindex [dict keys $results] 0]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $tie
        }
      }
      if {$name eq $result_name} {
        set result $tie
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $output
      dict unset copies $name
      set changed 1
      break
    }
  }
  set kept [dict filter $copies script {name copy} { expr {[[output_of $copy] getNet] ne $result} }]
  sweep kept
  return $result
}

proc new_gate {master inputs output location} {
  global late_index
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] late_select$late_index]
  incr late_index
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [output_of $inst] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc split_late_port {port depth} {
  global cell_function late_ties late_index late_cells
  set block [ord::get_db_block]
  set late [[$block findBTerm $port] getNet]
  set buffer [driver_of $late]
  foreach iterm [$late getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set late [[output_of $inst] getNet]
    }
  }
  set reached {}
  forward_cells $late $depth reached

  # Inputs of registers and clock gates behind the port's logic
  set targets {}
  dict for {name inst} $reached {
    set net [[output_of $inst] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_logic [$iterm getInst]]} {
        dict set targets [$net getName] $net
      }
    }
  }

  set location [[driver_of $late] getLocation]
  set inverse [odb::dbNet_create $block ${port}_late_n]
  new_gate $late_cells(inverter) [dict create A $late] $inverse $location
  set count 0
  dict for {name net} $targets {
    set cone {}
    backward_cells $net $reached cone
    if {[dict size $cone] < 2} continue
    set place [[driver_of $net] getLocation]
    set high [tied_copy $cone $late $net 1 late${count}h $place]
    set low [tied_copy $cone $late $net 0 late${count}l $place]
    set selected [odb::dbNet_create $block ${name}_late]
    set high_value [tie_value $high]
    set low_value [tie_value $low]
    if {$high_value eq "" && $low_value eq ""} {
      new_gate $late_cells(select) [dict create A1 $late A2 $high B1 $inverse B2 $low] $selected $location
    } elseif {$high_value eq "1"} {
      new_gate $late_cells(or) [dict create A $late B $low] $selected $location
    } elseif {$high_value eq "0"} {
      new_gate $late_cells(and) [dict create A $inverse B $low] $selected $location
    } elseif {$low_value eq "1"} {
      new_gate $late_cells(or) [dict create A $inverse B $high] $selected $location
    } else {
      new_gate $late_cells(and) [dict create A $late B $high] $selected $location
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_logic [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $selected
      }
    }
    incr count
  }
  sweep reached
  puts "$port: $count register and gate inputs rebuilt as late selects"
}

if {$pass eq "tree"} {
  load_stage 5_place SS
  read_constraints
  free_test_inputs
  set_clock_wire_rc
  set_flow_dont_use
  set block [ord::get_db_block]

  # Register files off the tree builder
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin $macro_clock_pins {
        [$inst findITerm $pin] disconnect
      }
    }
  }

  # Output buffers next to their pins. Placement can leave one far away,
  # where the port's wire is more than it drives: out_lane0_tag[7]'s stood at
  # the south edge, 131 um from its pin, at 386 ps of slew. Input buffers stay
  # with their loads: moved to their pins, they overflowed global routing
  # along the edges.
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [tied_input $inst]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_buffer_distance * $dbu} continue
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "output buffers moved next to their pins: $moved"

  # Late ports last in their logic
  set cell_function [cell_functions]
  set late_ties {}
  set late_index 0
  foreach port $late_select_ports {
    split_late_port $port $port_cone_depth
  }
  repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
  repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

  # Clock gates at the leaves. A gate in front of hundreds of registers sits
  # at the top of its own subtree, so it is clocked a whole subtree early and
  # its enable loses that time; the output FIFO's gates, whose enables come
  # from out_ready, missed by 150 ps so. Each gate is split into clones that
  # serve one cluster of nearby registers each, and the logic between a late
  # port and the gates moves next to them: placement had left it under the
  # macro row, 60 um from both the pin and the gates.
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      split_clock_gate $inst
    }
  }
  foreach port $gate_enable_ports {
    pull_port_cone $port $port_cone_depth
  }
  foreach gate $gates {
    buffer_gate_enable $gate
  }
  detailed_placement

  # Only the root nets get a tree: each clone drives its cluster directly.
  # A clock that enters through a mux gets its tree behind the mux.
  foreach port $clock_mux_ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      lappend clock_root_nets [[[output_of [$iterm getInst]] getNet] getName]
    }
  }
  # A level may build its own clock distribution down to taps, and leave
  # only the taps' subtrees to the tree builder
  if {[llength [info procs build_clock_structure]]} {
    set clock_root_nets [build_clock_structure]
  }
  if {[llength $clock_root_nets]} {
    clock_tree_synthesis -clk_nets $clock_root_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
      -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
      -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
  }

  # Useful skew: clones of the named gates take their clock through a chain
  # of buffers, one chain for the clones of a gate on the same leaf net
  set delay_master [[ord::get_db] findMaster $gate_delay_buffer]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_net [[$inst findITerm ENA] getNet]
    set driver [driver_of $enable_net]
    if {$driver ne "" && [string match *_ena* [$driver getName]]} {
      set enable_net [[$driver findITerm A] getNet]
    }
    set enable [string map {\\ {}} [$enable_net getName]]
    regsub {_late$} $enable {} enable
    if {![dict exists $gate_delays $enable]} continue
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend chains [list $enable [$leaf getName]] $inst
  }
  set index 0
  dict for {key clones} $chains {
    lassign $key enable leaf_name
    set net [$block findNet $leaf_name]
    lassign [[lindex $clones 0] getLocation] x y
    for {set stage 0} {$stage < [dict get $gate_delays $enable]} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master clkdly_${index}_$stage]
      set output [odb::dbNet_create $block clknet_dly_${index}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    foreach clone $clones {
      set clock_pin [$clone findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    incr index
  }
  puts "gate delays: $index chains"

  # Register files: one buffer for each, next to its clock pins, fed from
  # the nearest leaf net. On a net above the leaves it lengthened the trunk
  # across the macro row, which routed 60% longer than estimated.
  set leaf_nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend leaf_nets [list $net [$inst getLocation]]
    }
  }
  set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $partition_masters} continue
    set pins [lmap pin $macro_clock_pins { $inst findITerm $pin }]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    lassign [nearest_leaf_net $leaf_nets $x $y] best best_distance
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    set edge [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
    set offset [expr {[$inst getOrient] eq "MY" ? 2000 : -3000}]
    $buffer setLocation [expr {$edge + $offset}] $y
    $buffer setPlacementStatus PLACED
    puts "[$inst getName]: clock from [$best getName], driver [expr {$best_distance / 1000.0}] um away"
    incr index
  }

  # A register that the tree builder hung on a net above the leaves gets
  # the nearest leaf net: mbist_fail[5] sat on a second-level net, 51 ps
  # early and at 67 ps of slew (run b15)
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq "" || ![regexp {^clkbuf_\d} [$driver getName]]} continue
    lassign [$inst getLocation] x y
    lassign [nearest_leaf_net $leaf_nets $x $y] best best_distance
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
  puts "registers moved onto leaf nets: $moved"
  detailed_placement

  # Timing against the built tree
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_constraints
  free_test_inputs
  set_clock_wire_rc
  estimate_parasitics -placement
  if {[llength $partition_masters]} {
    feed_partitions
    report_stage 6_1_balanced SS
  }
  report_stage 6_1_tree SS

  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  set_flow_dont_use 1
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
  set_flow_dont_use
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_stage 6_1_cts SS
  report_vt_share $out/reports/6_1_cts_vt.txt
  save_stage 6_1_cts
} else {
  set ::clock_tree_built 1
  load_stage 6_1_cts FF
  source $platform_dir/setRC.tcl
  set_clock_wire_rc
  estimate_parasitics -placement
  read_constraints
  free_test_inputs
  set_clock_wire_rc
  set_flow_dont_use
  estimate_parasitics -placement
  report_stage 6_2_before_hold FF

  # A level may free the kit's hold buffers (HB*xp67), which the general
  # dont-use list bars, for this repair only
  if {[info exists hold_cells]} {
    foreach pattern $hold_cells {
      unset_dont_use [get_lib_cells */$pattern]
    }
  }
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_stage 6_cts FF
  report_vt_share $out/reports/6_cts_vt.txt
  report_cell_usage -file $out/reports/6_cts_cells.txt
  save_stage 6_cts
}
