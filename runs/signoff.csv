name,figure,value
alwar_rx,bench_acquire_end_ns,3.88292e+06
alwar_rx,bench_acquire_start_ns,3.73452e+06
alwar_rx,bench_dropped_frames,0
alwar_rx,bench_record_cycles,2056
alwar_rx,cell_area_um2,790452
alwar_rx,core_area_um2,7.3084e+06
alwar_rx,die_area_um2,1.19246e+07
alwar_rx,excepted_endpoints,89
alwar_rx,exceptions,16
alwar_rx,hold_slack_ns,0.057492
alwar_rx,max_delays_ns,6.5
alwar_rx,multicycles,1
alwar_rx,period_ns,7.5
alwar_rx,power_mw,281.429
alwar_rx,setup_slack_ns,0.020584
alwar_rx,synth_cells,35632
alwar_rx,timed_endpoints,30209
alwar_rx,wire_length_um,3.20703e+06
rx_channel,cell_area_um2,548261
rx_channel,core_area_um2,1.15759e+06
rx_channel,die_area_um2,1.19761e+06
rx_channel,excepted_endpoints,96
rx_channel,exceptions,10
rx_channel,hold_slack_ns,0.005202
rx_channel,max_delays_ns,5
rx_channel,period_ns,7.5
rx_channel,power_mw,54.8214
rx_channel,setup_slack_ns,0.179566
rx_channel,synth_cells,33956
rx_channel,timed_endpoints,19004
rx_channel,wire_length_um,1.01424e+06
