# brockville_ecc synthesis settings

set synth_vts {RVT LVT}

# The partitions are hardened on their own and stand here as black boxes
set synth_blackboxes {ecc_channel}
set synth_parameters {}

set clock_gate_min_flops 8
set abc_load_ff 3.898
