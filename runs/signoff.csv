name,figure,value
tfe,bench_hit_latency_cycles,17
tfe,bench_probes_per_1000_cycles,4000
tfe,cell_area_um2,814295
tfe,core_area_um2,1.38285e+07
tfe,die_area_um2,1.40104e+07
tfe,excepted_endpoints,2520
tfe,exceptions,14
tfe,hold_slack_ns,0.066016
tfe,max_delays_ns,46.667
tfe,period_ns,6.667
tfe,power_mw,245.135
tfe,setup_slack_ns,0.187002
tfe,synth_cells,27257
tfe,timed_endpoints,62133
tfe,wire_length_um,3.24773e+06
tfe_pipe,bench_hit_latency_cycles,17
tfe_pipe,bench_probes_per_1000_cycles,4000
tfe_pipe,cell_area_um2,1.27548e+06
tfe_pipe,core_area_um2,2.81904e+06
tfe_pipe,die_area_um2,2.84608e+06
tfe_pipe,excepted_endpoints,0
tfe_pipe,exceptions,2
tfe_pipe,hold_slack_ns,0.045424
tfe_pipe,period_ns,6.667
tfe_pipe,power_mw,50.9455
tfe_pipe,setup_slack_ns,0.269693
tfe_pipe,synth_cells,48175
tfe_pipe,timed_endpoints,89400
tfe_pipe,wire_length_um,3.90817e+06
