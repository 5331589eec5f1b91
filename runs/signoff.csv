name,figure,value
rrb,bench_clean_latency,10
rrb,bench_line_interval_a,3.718
rrb,bench_line_interval_b,3.717
rrb,cell_area_um2,19448.8
rrb,core_area_um2,47963.2
rrb,die_area_um2,50022.8
rrb,excepted_endpoints,3154
rrb,exceptions,27
rrb,hold_slack_ns,0.007923
rrb,max_delays_ns,0.666
rrb,period_ns,0.666
rrb,power_mw,303.061
rrb,setup_slack_ns,0.000926
rrb,synth_cells,82789
rrb,timed_endpoints,128030
rrb,wire_length_um,1.26521e+06
