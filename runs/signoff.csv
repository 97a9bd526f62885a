name,figure,value
bru_tile,bench_cycles,25690
bru_tile,bench_steady_end_ns,18503.5
bru_tile,bench_steady_start_ns,4651.1
bru_tile,bench_step_cycles,3692
bru_tile,cell_area_um2,6379.77
bru_tile,core_area_um2,11627.1
bru_tile,die_area_um2,12131
bru_tile,excepted_endpoints,0
bru_tile,exceptions,2
bru_tile,hold_slack_ns,0.006901
bru_tile,period_ns,0.938
bru_tile,power_mw,20.2718
bru_tile,setup_slack_ns,0.014667
bru_tile,synth_cells,36362
bru_tile,timed_endpoints,26694
bru_tile,wire_length_um,350778
trona_bru,bench_cycles,25690
trona_bru,bench_steady_end_ns,18503.5
trona_bru,bench_steady_start_ns,4651.1
trona_bru,bench_step_cycles,3692
trona_bru,cell_area_um2,14200.2
trona_bru,core_area_um2,210713
trona_bru,die_area_um2,214760
trona_bru,excepted_endpoints,355
trona_bru,exceptions,10
trona_bru,hold_slack_ns,-0.021654
trona_bru,max_delays_ns,0.938
trona_bru,period_ns,0.938
trona_bru,power_mw,490.612
trona_bru,setup_slack_ns,-0.043533
trona_bru,synth_cells,73690
trona_bru,timed_endpoints,75456
trona_bru,wire_length_um,2.3981e+06
