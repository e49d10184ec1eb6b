name,figure,value
sts,bench_segment_cycles,31614
sts,bench_turnaround_cycles,50
sts,cell_area_um2,1.11951e+06
sts,core_area_um2,4.51852e+06
sts,die_area_um2,4.68075e+06
sts,die_aspect,1.2
sts,excepted_endpoints,7828
sts,exceptions,32
sts,hold_slack_ns,0.027159
sts,max_delays_ns,81.3461
sts,period_ns,8.3333
sts,power_mw,79.3115
sts,setup_slack_ns,0.107073
sts,synth_cells,121224
sts,timed_endpoints,34749
sts,wire_length_um,4.43957e+06
