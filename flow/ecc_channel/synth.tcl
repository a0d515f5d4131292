# ecc_channel synthesis settings

# RVT gives the flops and clock buffers; LVT serves the critical logic.
# SLVT is left to timing repair after placement.
set synth_vts {RVT LVT}

set synth_blackboxes {}
set synth_parameters {}

# An ICGx1 costs about as much as a flop, so a gate pays for itself in area
# and power from eight registers on.
set clock_gate_min_flops 8

# ABC's load on every output: four BUFx2 inputs
set abc_load_ff 3.898
