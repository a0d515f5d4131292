# ASAP7 views, read in place from the installed kit

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Vt flavours by Liberty tag and LEF tag
set vt_lef_tag {RVT R LVT L SLVT SL}

proc cell_lefs {vts} {
  global lef_dir vt_lef_tag
  set lefs {}
  foreach vt $vts {
    lappend lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

# Liberty for one corner (SS, TT or FF) and a list of Vt flavours
proc cell_libs {corner vts} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc seq_lib {corner vt} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Memory macros have a typical view only, used at every corner
set macro_names {fakeregfile_128x64 fakeram_256x64}
proc macro_lefs {} {
  global lef_dir macro_names
  lmap name $macro_names { string cat $lef_dir/$name.lef }
}
proc macro_libs {} {
  global lib_dir macro_names
  lmap name $macro_names { string cat $lib_dir/$name.lib }
}

# Cells kept out of mapping and repair. The fractional drives follow the
# kit's own choice for routability. DFFHQx4 has no scan twin, and the
# asynchronous-reset flop and the latches have no place in a full-scan design.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_ASAP7*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set clock_gate_cell ICGx1_ASAP7_75t_R
set driver_cell BUFx2_ASAP7_75t_R
