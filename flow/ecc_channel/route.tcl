# ecc_channel routing settings: M1 to M6, the bands closed to M6 by obstructions

set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
