# brockville_ecc routing settings: signals up to M7, supplies on M8 and M9

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

set route_setup_margin 20
