# brockville_ecc, scan shift mode (ps, fF)
set_units -time ps -capacitance fF

# Clock. The tester's clock runs at 100 MHz, and the AXI domain takes it
# through the test clock mux.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# The chains shift: the AXI domain runs on clk through the test clock mux and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Drivers and loads of the tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]

# Every port is driven and read by the tester, 30% of the period each way
set test_inputs [get_ports {ing_*_valid ing_*_codeword* ing_*_severity* ing_*_tag* egr_*_ready axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready rst_core_n rst_axi_n scan_en scan_in*}]
set test_outputs [get_ports {ing_*_ready ing_*_release* egr_*_valid egr_*_data* egr_*_tag* egr_*_status* axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid scan_out*}]
set_input_delay {*}$clk_ports -max 3000 $test_inputs
set_input_delay {*}$clk_ports -min 0 $test_inputs
set_output_delay {*}$clk_ports -max 3000 $test_outputs
set_output_delay {*}$clk_ports -min 0 $test_outputs
