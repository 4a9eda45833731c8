name,figure,value
hobby_ll,bench_ack_latency_clk,5
hobby_ll,bench_mesh_rx_header_to_beat_clk,5
hobby_ll,bench_mesh_rx_line_clk,2
hobby_ll,bench_mesh_rx_start_clk,7
hobby_ll,bench_mesh_tx_line_clk,2
hobby_ll,bench_mesh_tx_start_clk,1
hobby_ll,bench_rx_flit_pct,100
hobby_ll,bench_rx_line_rate_gbps,153.18
hobby_ll,bench_tx_flit_pct,100
hobby_ll,bench_tx_line_rate_gbps,150.29
hobby_ll,bench_window_ns,2664
hobby_ll,cell_area_um2,6715.81
hobby_ll,core_area_um2,19270.2
hobby_ll,die_area_um2,20560.4
hobby_ll,excepted_endpoints,41476
hobby_ll,exceptions,53
hobby_ll,hold_slack_ns,0.011864
hobby_ll,max_delays_ns,19.1111
hobby_ll,period_ns,0.8889
hobby_ll,power_mw,113.23
hobby_ll,setup_slack_ns,0.027874
hobby_ll,synth_cells,35195
hobby_ll,timed_endpoints,61291
hobby_ll,wire_length_um,356503
hobby_ll_eco1,bench_ack_latency_clk,5
hobby_ll_eco1,bench_mesh_rx_header_to_beat_clk,5
hobby_ll_eco1,bench_mesh_rx_line_clk,2
hobby_ll_eco1,bench_mesh_rx_start_clk,7
hobby_ll_eco1,bench_mesh_tx_line_clk,2
hobby_ll_eco1,bench_mesh_tx_start_clk,1
hobby_ll_eco1,bench_rx_flit_pct,100
hobby_ll_eco1,bench_rx_line_rate_gbps,154.71
hobby_ll_eco1,bench_tx_flit_pct,100
hobby_ll_eco1,bench_tx_line_rate_gbps,151.83
hobby_ll_eco1,bench_window_ns,2664
hobby_ll_eco1,cell_area_um2,6669.84
hobby_ll_eco1,core_area_um2,19270.2
hobby_ll_eco1,die_area_um2,20560.4
hobby_ll_eco1,excepted_endpoints,34246
hobby_ll_eco1,exceptions,54
hobby_ll_eco1,hold_slack_ns,0.007041
hobby_ll_eco1,max_delays_ns,23.1111
hobby_ll_eco1,period_ns,0.8889
hobby_ll_eco1,power_mw,112.947
hobby_ll_eco1,setup_slack_ns,0.019924
hobby_ll_eco1,synth_cells,35318
hobby_ll_eco1,timed_endpoints,61363
hobby_ll_eco1,wire_length_um,367377
hobby_ll_g12,bench_ack_latency_clk,5
hobby_ll_g12,bench_mesh_rx_header_to_beat_clk,5
hobby_ll_g12,bench_mesh_rx_line_clk,2
hobby_ll_g12,bench_mesh_rx_start_clk,7
hobby_ll_g12,bench_mesh_tx_line_clk,2
hobby_ll_g12,bench_mesh_tx_start_clk,1
hobby_ll_g12,bench_rx_flit_pct,100
hobby_ll_g12,bench_rx_line_rate_gbps,171.52
hobby_ll_g12,bench_tx_flit_pct,100
hobby_ll_g12,bench_tx_line_rate_gbps,166.83
hobby_ll_g12,bench_window_ns,2400
hobby_ll_g12,cell_area_um2,6682.63
hobby_ll_g12,core_area_um2,19270.2
hobby_ll_g12,die_area_um2,20560.4
hobby_ll_g12,excepted_endpoints,41476
hobby_ll_g12,exceptions,53
hobby_ll_g12,hold_slack_ns,0.006852
hobby_ll_g12,max_delays_ns,18.9333
hobby_ll_g12,period_ns,0.8
hobby_ll_g12,power_mw,119.554
hobby_ll_g12,setup_slack_ns,0.034864
hobby_ll_g12,synth_cells,35195
hobby_ll_g12,timed_endpoints,61291
hobby_ll_g12,wire_length_um,358317
hobby_ll_g12_eco1,bench_ack_latency_clk,5
hobby_ll_g12_eco1,bench_mesh_rx_header_to_beat_clk,5
hobby_ll_g12_eco1,bench_mesh_rx_line_clk,2
hobby_ll_g12_eco1,bench_mesh_rx_start_clk,7
hobby_ll_g12_eco1,bench_mesh_tx_line_clk,2
hobby_ll_g12_eco1,bench_mesh_tx_start_clk,1
hobby_ll_g12_eco1,bench_rx_flit_pct,100
hobby_ll_g12_eco1,bench_rx_line_rate_gbps,170.24
hobby_ll_g12_eco1,bench_tx_flit_pct,100
hobby_ll_g12_eco1,bench_tx_line_rate_gbps,167.68
hobby_ll_g12_eco1,bench_window_ns,2400
hobby_ll_g12_eco1,cell_area_um2,6722.97
hobby_ll_g12_eco1,core_area_um2,19270.2
hobby_ll_g12_eco1,die_area_um2,20560.4
hobby_ll_g12_eco1,excepted_endpoints,34246
hobby_ll_g12_eco1,exceptions,54
hobby_ll_g12_eco1,hold_slack_ns,0.012591
hobby_ll_g12_eco1,max_delays_ns,22.9333
hobby_ll_g12_eco1,period_ns,0.8
hobby_ll_g12_eco1,power_mw,119.863
hobby_ll_g12_eco1,setup_slack_ns,0.036273
hobby_ll_g12_eco1,synth_cells,35318
hobby_ll_g12_eco1,timed_endpoints,61363
hobby_ll_g12_eco1,wire_length_um,357309
