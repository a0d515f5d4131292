name,figure,value
brockville_ecc,bench_egress_gbps,256
brockville_ecc,bench_latency_cycles,12
brockville_ecc,cell_area_um2,7531.44
brockville_ecc,core_area_um2,102818
brockville_ecc,die_area_um2,104517
brockville_ecc,excepted_endpoints,8
brockville_ecc,exceptions,10
brockville_ecc,hold_slack_ns,0.001793
brockville_ecc,max_delays_ns,1
brockville_ecc,period_ns,1
brockville_ecc,power_mw,419.932
brockville_ecc,setup_slack_ns,-0.004095
brockville_ecc,synth_cells,34151
brockville_ecc,timed_endpoints,97185
brockville_ecc,wire_length_um,391092
ecc_channel,bench_egress_gbps,256
ecc_channel,bench_latency_cycles,12
ecc_channel,cell_area_um2,5915.28
ecc_channel,core_area_um2,17360.7
ecc_channel,die_area_um2,17934.6
ecc_channel,excepted_endpoints,0
ecc_channel,exceptions,2
ecc_channel,hold_slack_ns,0.00213
ecc_channel,period_ns,1
ecc_channel,power_mw,94.8417
ecc_channel,setup_slack_ns,0.03038
ecc_channel,synth_cells,33899
ecc_channel,timed_endpoints,52508
ecc_channel,wire_length_um,324328
