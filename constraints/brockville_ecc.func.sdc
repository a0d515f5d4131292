# brockville_ecc, functional mode (ps, fF)
set_units -time ps -capacitance fF

# Clocks. axi_clk is divided from clk outside the block with its rising
# edges on clk's, so the two are timed together.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Test mode
# Functional operation: the AXI clock mux passes axi_clk, the reset
# synchronizers are in the path and the chains do not shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Partition outputs
# With ENTRIES = 128 every released tag is below 128, and each partition ties
# bit 7 of both egress tags low.
set_case_analysis 0 [get_pins {u_channel*/out_lane*_tag[7]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The error-log macros have a typical view only, so they carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ing_*_valid ing_*_codeword* ing_*_severity* ing_*_tag*}]
set_load 4 [get_ports {ing_*_ready ing_*_release*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {egr_*_ready axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_load 8 [get_ports {egr_*_valid egr_*_data* egr_*_tag* egr_*_status* axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk rst_core_n rst_axi_n test_mode scan_en scan_in*}]
set_load 8 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set axi_ports [at_mean_arrival axi_clk]

# Ingress: the memory controllers next to the south edge
set_input_delay {*}$clk_ports -max 450 [get_ports {ing_*_valid ing_*_codeword* ing_*_severity* ing_*_tag*}]
set_input_delay {*}$clk_ports -min 0 [get_ports {ing_*_valid ing_*_codeword* ing_*_severity* ing_*_tag*}]
set_output_delay {*}$clk_ports -max 450 [get_ports {ing_*_ready ing_*_release*}]
set_output_delay {*}$clk_ports -min 0 [get_ports {ing_*_ready ing_*_release*}]

# Egress to the fabric on the north edge
set_input_delay {*}$clk_ports -max 500 [get_ports egr_*_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports egr_*_ready]
set_output_delay {*}$clk_ports -max 500 [get_ports {egr_*_valid egr_*_data* egr_*_tag* egr_*_status*}]
set_output_delay {*}$clk_ports -min 0 [get_ports {egr_*_valid egr_*_data* egr_*_tag* egr_*_status*}]

# AXI4-Lite, against axi_clk; the master is far away
set_input_delay {*}$axi_ports -max 1100 [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_input_delay {*}$axi_ports -min 0 [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_output_delay {*}$axi_ports -max 1100 [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_output_delay {*}$axi_ports -min 0 [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

# Scan ports, 30% of the period each way
set_input_delay {*}$clk_ports -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_ports -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_ports -max 300 [get_ports scan_out*]
set_output_delay {*}$clk_ports -min 0 [get_ports scan_out*]

# Resets
# rst_core_n and rst_axi_n are asynchronous at the pins and enter two-flop
# synchronizers. Their delay to the first stage is bounded by one core period,
# with no clock latency, and they have no hold requirement.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
# Asynchronous inputs: a hold check against either clock has no meaning.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
