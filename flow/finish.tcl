# Fill, final database, DEF, netlist and GDS

source $::env(FLOW_DIR)/common.tcl

load_stage 7_route SS
set block [ord::get_db_block]
report_vt_share $out/reports/8_final_vt.txt

# Filler in every gap of every row, so that each n-well reaches a tap. The
# placer takes the filler of the Vt flavour around each gap.
set fill_cells {}
foreach vt $flow_vts {
  set tag [dict get $vt_lef_tag $vt]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Every site of every row must now be taken. Rows stop short of the macros,
# so the cells' widths add up to the rows' length exactly when they do.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free 0
foreach row [$block getRows] {
  incr free [$row getSiteCount]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr free [expr {-[[$inst getMaster] getWidth] / $site_width}]
  }
}
puts "free sites after fill: $free"
if {$free != 0} {
  error "$free row sites are left without a cell"
}

save_stage 8_final
write_def $out/8_final.def

# The netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/8_final.v

report_design_area
report_cell_usage -file $out/reports/8_final_cells.txt

# GDS. KLayout reads the DEF with a copy of the platform's technology whose
# LEF files are absolute paths: relative ones count from the DEF's folder,
# and a DEF streamed with the wrong ones loses its vias with only a warning.
set lefs [concat [list $tech_lef] [cell_lefs $flow_vts] [macro_lefs] $block_lefs]
set stream [open $platform_dir/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
set entries [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set stream [open $out/8_final.lyt w]
puts -nonewline $stream $technology
close $stream

# The register files have no layout: they stay empty cells, and signoff takes
# them as black boxes by their LEF pins
set gds_files [lmap vt $flow_vts { string cat $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_220121a.gds }]
if {[info exists ::env(BLOCK_GDS)]} {
  lappend gds_files {*}$::env(BLOCK_GDS)
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*|fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $out/8_final.def] \
  -rd in_files=[join [lmap file $gds_files { file normalize $file }] " "] -rd seal_file= \
  -rd out_file=[file normalize $out/8_final.gds] -rd tech_file=[file normalize $out/8_final.lyt] \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
