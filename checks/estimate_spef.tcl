# Parasitics estimated from placement, for dry runs of the flat scripts only
source $::env(FLOW_DIR)/platform.tcl
set_thread_count 4

# The top reads the partition's hand-off Liberty, as its flow does
set libs [concat [cell_libs SS {RVT LVT SLVT}] [macro_libs]]
if {[info exists ::env(CHECK_BLOCK_LIB)]} {
  lappend libs $::env(CHECK_BLOCK_LIB)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
