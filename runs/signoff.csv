name,figure,value
linosa_mee-base,bench_nvm_block_cycles,4
linosa_mee-base,bench_nvm_read_block_cycles,4
linosa_mee-base,bench_nvm_write_block_cycles,4
linosa_mee-base,bench_ram_block_cycles,4
linosa_mee-base,bench_ram_read_block_cycles,4
linosa_mee-base,bench_ram_read_latency,28
linosa_mee-base,bench_ram_write_block_cycles,4
linosa_mee-base,bench_unroll,3
linosa_mee-base,cell_area_um2,965266
linosa_mee-base,core_area_um2,5.3312e+06
linosa_mee-base,die_area_um2,5.43016e+06
linosa_mee-base,excepted_endpoints,88
linosa_mee-base,exceptions,6
linosa_mee-base,hold_slack_ns,0.156888
linosa_mee-base,max_delays_ns,10
linosa_mee-base,nvm_block_rate,12
linosa_mee-base,period_ns,10
linosa_mee-base,power_mw,252.622
linosa_mee-base,ram_block_rate,12
linosa_mee-base,setup_slack_ns,0.027836
linosa_mee-base,synth_cells,72100
linosa_mee-base,timed_endpoints,79766
linosa_mee-base,wire_length_um,6.38376e+06
linosa_mee_south,bench_nvm_block_cycles,4
linosa_mee_south,bench_nvm_read_block_cycles,4
linosa_mee_south,bench_nvm_write_block_cycles,4
linosa_mee_south,bench_ram_block_cycles,4
linosa_mee_south,bench_ram_read_block_cycles,4
linosa_mee_south,bench_ram_read_latency,28
linosa_mee_south,bench_ram_write_block_cycles,4
linosa_mee_south,bench_unroll,3
linosa_mee_south,cell_area_um2,1.00925e+06
linosa_mee_south,core_area_um2,5.16415e+06
linosa_mee_south,die_area_um2,5.26184e+06
linosa_mee_south,excepted_endpoints,88
linosa_mee_south,exceptions,6
linosa_mee_south,hold_slack_ns,0.095578
linosa_mee_south,max_delays_ns,10
linosa_mee_south,nvm_block_rate,12
linosa_mee_south,period_ns,10
linosa_mee_south,power_mw,258.277
linosa_mee_south,ram_block_rate,12
linosa_mee_south,setup_slack_ns,0.03224
linosa_mee_south,synth_cells,72100
linosa_mee_south,timed_endpoints,79766
linosa_mee_south,wire_length_um,7.03894e+06
