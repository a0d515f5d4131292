# ecc_channel routing settings: M1 to M6, the bands closed to M6 by obstructions

set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# Setup margin at global route. Extraction read 13 ps less than the estimate
# on the log record outputs at a margin of 10 ps (run b10), and 5.6 ps less
# at 20 (run b15).
set route_setup_margin 30
