name,figure,value
mcp_slice,bench_latency_cycles,14
mcp_slice,bench_link_gbps,800
mcp_slice,bench_peak_from_ns,20732.2
mcp_slice,bench_peak_to_ns,21710.7
mcp_slice,cell_area_um2,6182.18
mcp_slice,core_area_um2,40366.2
mcp_slice,die_area_um2,41360.3
mcp_slice,excepted_endpoints,0
mcp_slice,exceptions,2
mcp_slice,hold_slack_ns,0.003668
mcp_slice,period_ns,0.64
mcp_slice,power_mw,101.475
mcp_slice,setup_slack_ns,0.003306
mcp_slice,synth_cells,29030
mcp_slice,timed_endpoints,43060
mcp_slice,wire_length_um,720845
mcp_top,bench_latency_cycles,14
mcp_top,bench_link_gbps,800
mcp_top,bench_peak_from_ns,20732.2
mcp_top,bench_peak_to_ns,21710.7
mcp_top,cell_area_um2,4208.12
mcp_top,core_area_um2,340322
mcp_top,die_area_um2,342958
mcp_top,excepted_endpoints,520
mcp_top,exceptions,27
mcp_top,hold_slack_ns,0.00451
mcp_top,max_delays_ns,10.64
mcp_top,period_ns,0.64
mcp_top,power_mw,655.029
mcp_top,setup_slack_ns,0.013479
mcp_top,synth_cells,14608
mcp_top,timed_endpoints,31206
mcp_top,wire_length_um,892527
