# ecc_channel, functional mode (ps, fF)
set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# Scan shifting is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macros have a typical view only, so they carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads, from the top's registers and the wires to them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]

# Ingress from the top's ingress registers
set_input_delay {*}$clk_ports -max 500 [get_ports {in_pc*_valid in_pc*_codeword* in_pc*_severity* in_pc*_tag*}]
set_input_delay {*}$clk_ports -min 0 [get_ports {in_pc*_valid in_pc*_codeword* in_pc*_severity* in_pc*_tag*}]
set_output_delay {*}$clk_ports -max 500 [get_ports {in_ready in_release*}]
set_output_delay {*}$clk_ports -min 0 [get_ports {in_ready in_release*}]

# Egress to and from the top's slice
set_output_delay {*}$clk_ports -max 500 [get_ports out_lane*]
set_output_delay {*}$clk_ports -min 0 [get_ports out_lane*]
set_input_delay {*}$clk_ports -max 500 [get_ports out_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports out_ready]

# Log records. The partition keeps 300 ps, so the top has 700 ps from the
# west edge into its channel registers, which carry the records on.
set_output_delay {*}$clk_ports -max 700 [get_ports {log_valid log_record*}]
set_output_delay {*}$clk_ports -min 0 [get_ports {log_valid log_record*}]
set_input_delay {*}$clk_ports -max 700 [get_ports log_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports log_ready]

# Configuration, reset, counts, flags and memory BIST along the south strip
set_input_delay {*}$clk_ports -max 500 [get_ports {rst_n cfg_mode* mbist_start}]
set_input_delay {*}$clk_ports -min 0 [get_ports {rst_n cfg_mode* mbist_start}]
set_output_delay {*}$clk_ports -max 500 [get_ports {cnt_* protocol_flags* mbist_busy mbist_refused mbist_fail*}]
set_output_delay {*}$clk_ports -min 0 [get_ports {cnt_* protocol_flags* mbist_busy mbist_refused mbist_fail*}]

# Scan
set_input_delay {*}$clk_ports -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_ports -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_ports -max 500 [get_ports scan_out*]
set_output_delay {*}$clk_ports -min 0 [get_ports scan_out*]
