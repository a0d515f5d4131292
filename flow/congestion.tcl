# Global route of a placed level, for its congestion and overflow

source $::env(FLOW_DIR)/common.tcl
source $level_dir/route.tcl

load_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $out/reports/5_place_congestion.rpt \
  -congestion_iterations 30 -verbose
