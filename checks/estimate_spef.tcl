# Parasitics estimated from placement, for dry runs of the flat scripts only
source $::env(FLOW_DIR)/platform.tcl
set_thread_count 4

foreach lib [concat [cell_libs SS {RVT LVT SLVT}] [macro_libs] [glob -nocomplain build/ecc_channel/views/ecc_channel_SS.lib]] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
