name,figure,value
tfe,bench_hit_latency_cycles,17
tfe,bench_probes_per_1000_cycles,4000
tfe,cell_area_um2,815994
tfe,core_area_um2,1.38285e+07
tfe,die_area_um2,1.40104e+07
tfe,excepted_endpoints,2520
tfe,exceptions,14
tfe,hold_slack_ns,0.06009
tfe,max_delays_ns,46.667
tfe,period_ns,6.667
tfe,power_mw,245.877
tfe,setup_slack_ns,0.206841
tfe,synth_cells,27312
tfe,timed_endpoints,62244
tfe,wire_length_um,3.17174e+06
tfe_pipe,bench_hit_latency_cycles,17
tfe_pipe,bench_probes_per_1000_cycles,4000
tfe_pipe,cell_area_um2,1.27796e+06
tfe_pipe,core_area_um2,2.81904e+06
tfe_pipe,die_area_um2,2.84608e+06
tfe_pipe,excepted_endpoints,0
tfe_pipe,exceptions,2
tfe_pipe,hold_slack_ns,0.049594
tfe_pipe,period_ns,6.667
tfe_pipe,power_mw,50.9656
tfe_pipe,setup_slack_ns,0.163027
tfe_pipe,synth_cells,47807
tfe_pipe,timed_endpoints,89394
tfe_pipe,wire_length_um,3.99098e+06
