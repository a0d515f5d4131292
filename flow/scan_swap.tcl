# Scan flop swap: every DFFHQN becomes the SDFH of the same drive, with SE on
# scan_en. SI stays open until the chains are stitched after global placement.

source $::env(FLOW_DIR)/common.tcl

read_lefs
read_libs
read_verilog $out/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in $design"
}

# Flops
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates: the test enable comes off the tie cell and onto scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

set report [open $out/reports/scan_swap.txt w]
puts $report "scan flops: $swapped"
puts $report "clock gates on scan_en: $gates"
puts $report "flops left without scan: [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops, $gates clock gates, [llength $kept] flops left"

if {[llength $kept]} {
  error "flops without a scan twin: [lrange $kept 0 9]"
}

save_stage 2_scan
