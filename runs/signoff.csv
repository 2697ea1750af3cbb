name,figure,value
sandpiper_vws,bench_cycles_per_page,1.672
sandpiper_vws,bench_cycles_per_page_k0,1.587
sandpiper_vws,bench_cycles_per_page_k4,1.569
sandpiper_vws,bench_cycles_per_page_k5,1.672
sandpiper_vws,bench_one_bin_cycles_per_page,3.122
sandpiper_vws,bench_sequential_cycles_per_page,1.978
sandpiper_vws,bench_steady_end_ns,32946.9
sandpiper_vws,bench_steady_start_ns,3704.8
sandpiper_vws,cell_area_um2,12990.7
sandpiper_vws,core_area_um2,30935.8
sandpiper_vws,die_area_um2,32516.3
sandpiper_vws,excepted_endpoints,246
sandpiper_vws,exceptions,38
sandpiper_vws,hold_slack_ns,0.006749
sandpiper_vws,max_delays_ns,2.25
sandpiper_vws,period_ns,1.25
sandpiper_vws,power_mw,58.8618
sandpiper_vws,setup_slack_ns,0.01019
sandpiper_vws,synth_cells,82057
sandpiper_vws,timed_endpoints,92137
sandpiper_vws,wire_length_um,584473
