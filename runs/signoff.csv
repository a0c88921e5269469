name,figure,value
l1d_bank,bench_bank_hit_rate_four_pending,0
l1d_bank,bench_bank_hit_rate_one_pending,0.76
l1d_bank,bench_bank_lanes,8
l1d_bank,bench_fill_bytes_per_cycle,32
l1d_bank,bench_fill_bytes_per_cycle_one_record,32
l1d_bank,bench_fill_bytes_per_cycle_two_records,19.69
l1d_bank,bench_fill_rate_one_record,32
l1d_bank,bench_fill_rate_two_records,19.5
l1d_bank,bench_fill_rows_bytes_per_cycle,32
l1d_bank,bench_idle_end_ns,4791.5
l1d_bank,bench_idle_start_ns,3791.5
l1d_bank,bench_load_end_ns,3692.5
l1d_bank,bench_load_hit_first_beat_latency,11
l1d_bank,bench_load_hit_latency,12
l1d_bank,bench_load_start_ns,1692.5
l1d_bank,bench_miss_stream_bytes_per_cycle,32
l1d_bank,bench_miss_stream_consecutive_bytes_per_cycle,31.57
l1d_bank,bench_one_line_warp_load_cycles,4
l1d_bank,bench_warp_load_cycles,4
l1d_bank,cell_area_um2,4321.06
l1d_bank,core_area_um2,30362.2
l1d_bank,die_area_um2,31120.1
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.009682
l1d_bank,period_ns,1
l1d_bank,power_mw,43.1565
l1d_bank,setup_slack_ns,0.001389
l1d_bank,synth_cells,30632
l1d_bank,timed_endpoints,17360
l1d_bank,wire_length_um,495634
