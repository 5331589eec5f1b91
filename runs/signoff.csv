name,figure,value
rrb,bench_clean_latency,10
rrb,bench_line_interval_a,3.718
rrb,bench_line_interval_b,3.717
rrb,cell_area_um2,19983.6
rrb,core_area_um2,47963.2
rrb,die_area_um2,50022.8
rrb,excepted_endpoints,4893
rrb,exceptions,28
rrb,hold_slack_ns,0.005114
rrb,max_delays_ns,0.666
rrb,period_ns,0.666
rrb,power_mw,305.609
rrb,setup_slack_ns,0.000512
rrb,synth_cells,88380
rrb,timed_endpoints,130330
rrb,wire_length_um,1.42203e+06
