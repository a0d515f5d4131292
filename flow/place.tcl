# Placement: global placement, scan stitching, electrical repair, legalization

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $level_dir/floorplan.tcl
source $level_dir/place.tcl

load_stage 4_pdn
read_constraints

# The flow frees the test inputs that the functional mode holds, so that they
# get buffer trees and the shift paths are repaired with the rest. They switch
# only under the tester's clock, ten times slower, and only between its edges.
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
  set_multicycle_path -setup 10 -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}
set_flow_dont_use

# Tie cells next to their loads, and a buffer at every port
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
buffer_ports -inputs -outputs

# Region guides: the named registers stay inside their box, and their logic
# follows them. A port buffer joins when the port's name matches: the
# legalizer keeps every other cell out of a region, and pushed the egress
# buffers into the macro pin channels' mouths just below it (run b15).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach guide $placement_regions {
  lassign $guide name patterns box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set names [list [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![string match BUF* [[$inst getMaster] getName]] || [tied_input $inst]} break
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        lappend names [[$iterm getNet] getName]
      }
    }
    foreach pattern $patterns {
      if {[lsearch -regexp $names $pattern] >= 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members instances"
}

# Global placement
global_placement -timing_driven -routability_driven -skip_io -density $place_density
estimate_parasitics -placement
report_worst_slack > $out/reports/5_global_place_slack.txt

# Scan chains by location
stitch_scan_chains $scan_chain_ports $scan_first_stages $scan_pin_edge $out/reports/scan_chains.txt

# Electrical repair and legalization
# A fanout bound of the flow's own turns wide nets (scan_en above all) into
# buffer trees rather than chains along the wire
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Setup repair may use SLVT, which stays under the kit's share
set_flow_dont_use 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_flow_dont_use
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of the cells added since the grid
global_connect
save_stage 5_place

# Reports
estimate_parasitics -placement
report_worst_slack -max > $out/reports/5_place_timing.txt
report_tns >> $out/reports/5_place_timing.txt
report_worst_slack -min >> $out/reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $out/reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out/reports/5_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_place_electrical.txt
report_design_area > $out/reports/5_place_area.txt
report_cell_usage -file $out/reports/5_place_cells.txt
report_vt_share $out/reports/5_place_vt.txt

# One line for the run table
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / 1e6}]
  incr cell_count
}
set summary [open $out/reports/5_place_summary.txt w]
puts $summary [format "wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $cell_count $cell_area]
close $summary
