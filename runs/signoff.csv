name,figure,value
dme_rp,bench_assoc_cycles_per_pair,1.455
dme_rp,cell_area_um2,2.7426e+06
dme_rp,core_area_um2,5.0095e+06
dme_rp,die_area_um2,5.13488e+06
dme_rp,excepted_endpoints,320
dme_rp,exceptions,18
dme_rp,hold_slack_ns,0.043973
dme_rp,max_delays_ns,6.25
dme_rp,period_ns,6.25
dme_rp,power_mw,82.9373
dme_rp,setup_slack_ns,0.095029
dme_rp,synth_cells,107412
dme_rp,timed_endpoints,133988
dme_rp,wire_length_um,1.01465e+07
dme_rp_tacan,bench_assoc_cycles_per_pair,1.477
dme_rp_tacan,cell_area_um2,3.02537e+06
dme_rp_tacan,core_area_um2,5.0095e+06
dme_rp_tacan,die_area_um2,5.13488e+06
dme_rp_tacan,excepted_endpoints,336
dme_rp_tacan,exceptions,18
dme_rp_tacan,hold_slack_ns,0.066392
dme_rp_tacan,max_delays_ns,6.25
dme_rp_tacan,period_ns,6.25
dme_rp_tacan,power_mw,85.5656
dme_rp_tacan,setup_slack_ns,0.081984
dme_rp_tacan,synth_cells,119504
dme_rp_tacan,timed_endpoints,148506
dme_rp_tacan,wire_length_um,9.72808e+06
