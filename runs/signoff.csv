name,figure,value
tfe_pipe,bench_hit_latency_cycles,17
tfe_pipe,bench_probes_per_1000_cycles,4000
tfe_pipe,cell_area_um2,1.26211e+06
tfe_pipe,core_area_um2,2.81904e+06
tfe_pipe,die_area_um2,2.84608e+06
tfe_pipe,excepted_endpoints,0
tfe_pipe,exceptions,2
tfe_pipe,hold_slack_ns,0.055539
tfe_pipe,period_ns,6.667
tfe_pipe,power_mw,67.832
tfe_pipe,setup_slack_ns,0.232166
tfe_pipe,synth_cells,47172
tfe_pipe,timed_endpoints,87945
tfe_pipe,wire_length_um,3.9271e+06
