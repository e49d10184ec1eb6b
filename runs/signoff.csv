name,figure,value
sts,bench_segment_cycles,31614
sts,bench_turnaround_cycles,50
sts,cell_area_um2,1.12258e+06
sts,core_area_um2,4.51852e+06
sts,die_area_um2,4.68075e+06
sts,die_aspect,1.2
sts,excepted_endpoints,7822
sts,exceptions,32
sts,hold_slack_ns,0.039274
sts,max_delays_ns,81.3461
sts,period_ns,8.3333
sts,power_mw,79.496
sts,setup_slack_ns,0.206844
sts,synth_cells,121224
sts,timed_endpoints,34746
sts,wire_length_um,4.42388e+06
