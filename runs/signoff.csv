name,figure,value
tfe_pipe,bench_hit_latency_cycles,17
tfe_pipe,bench_probes_per_1000_cycles,4000
tfe_pipe,cell_area_um2,1.26246e+06
tfe_pipe,core_area_um2,2.74486e+06
tfe_pipe,die_area_um2,2.77174e+06
tfe_pipe,excepted_endpoints,0
tfe_pipe,exceptions,2
tfe_pipe,hold_slack_ns,0.093555
tfe_pipe,period_ns,6.667
tfe_pipe,power_mw,68.3773
tfe_pipe,setup_slack_ns,0.1323
tfe_pipe,synth_cells,47172
tfe_pipe,timed_endpoints,87945
tfe_pipe,wire_length_um,3.92169e+06
