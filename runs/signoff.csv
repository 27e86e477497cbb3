name,figure,value
ipsg,bench_latency_cycles,5
ipsg,bench_lookups_per_16_cycles,15
ipsg,cell_area_um2,638275
ipsg,core_area_um2,2.27273e+06
ipsg,die_area_um2,2.33971e+06
ipsg,excepted_endpoints,328
ipsg,exceptions,12
ipsg,hold_slack_ns,0.046868
ipsg,max_delays_ns,27.14
ipsg,period_ns,7.14
ipsg,power_mw,85.0361
ipsg,setup_slack_ns,0.59418
ipsg,synth_cells,21859
ipsg,timed_endpoints,32182
ipsg,wire_length_um,2.99326e+06
ipsg_156,bench_latency_cycles,5
ipsg_156,bench_lookups_per_16_cycles,15
ipsg_156,cell_area_um2,647763
ipsg_156,core_area_um2,2.27273e+06
ipsg_156,die_area_um2,2.33971e+06
ipsg_156,excepted_endpoints,328
ipsg_156,exceptions,12
ipsg_156,hold_slack_ns,0.032778
ipsg_156,max_delays_ns,26.4
ipsg_156,period_ns,6.4
ipsg_156,power_mw,94.513
ipsg_156,setup_slack_ns,0.412156
ipsg_156,synth_cells,21975
ipsg_156,timed_endpoints,32304
ipsg_156,wire_length_um,3.01168e+06
ipsg_2k,bench_latency_cycles,5
ipsg_2k,bench_lookups_per_16_cycles,15
ipsg_2k,cell_area_um2,645970
ipsg_2k,core_area_um2,3.15423e+06
ipsg_2k,die_area_um2,3.23268e+06
ipsg_2k,excepted_endpoints,328
ipsg_2k,exceptions,12
ipsg_2k,hold_slack_ns,0.049522
ipsg_2k,max_delays_ns,27.14
ipsg_2k,period_ns,7.14
ipsg_2k,power_mw,108.495
ipsg_2k,setup_slack_ns,0.095357
ipsg_2k,synth_cells,21974
ipsg_2k,timed_endpoints,32440
ipsg_2k,wire_length_um,3.14781e+06
ipsg_eco,bench_latency_cycles,5
ipsg_eco,bench_lookups_per_16_cycles,15
ipsg_eco,cell_area_um2,639728
ipsg_eco,core_area_um2,2.27273e+06
ipsg_eco,die_area_um2,2.33971e+06
ipsg_eco,excepted_endpoints,328
ipsg_eco,exceptions,12
ipsg_eco,hold_slack_ns,0.047219
ipsg_eco,max_delays_ns,27.14
ipsg_eco,period_ns,7.14
ipsg_eco,power_mw,85.2224
ipsg_eco,setup_slack_ns,0.52266
ipsg_eco,synth_cells,21914
ipsg_eco,timed_endpoints,32248
ipsg_eco,wire_length_um,3.01733e+06
ipsg_monitor,bench_latency_cycles,5
ipsg_monitor,bench_lookups_per_16_cycles,15
ipsg_monitor,cell_area_um2,639728
ipsg_monitor,core_area_um2,2.27273e+06
ipsg_monitor,die_area_um2,2.33971e+06
ipsg_monitor,excepted_endpoints,328
ipsg_monitor,exceptions,12
ipsg_monitor,hold_slack_ns,0.047229
ipsg_monitor,max_delays_ns,27.14
ipsg_monitor,period_ns,7.14
ipsg_monitor,power_mw,85.2272
ipsg_monitor,setup_slack_ns,0.52266
ipsg_monitor,synth_cells,22035
ipsg_monitor,timed_endpoints,32256
ipsg_monitor,wire_length_um,3.02091e+06
ipsg_tall,bench_latency_cycles,5
ipsg_tall,bench_lookups_per_16_cycles,15
ipsg_tall,cell_area_um2,645805
ipsg_tall,core_area_um2,2.27512e+06
ipsg_tall,die_area_um2,2.33971e+06
ipsg_tall,excepted_endpoints,328
ipsg_tall,exceptions,12
ipsg_tall,hold_slack_ns,0.048949
ipsg_tall,max_delays_ns,27.14
ipsg_tall,period_ns,7.14
ipsg_tall,power_mw,85.7855
ipsg_tall,setup_slack_ns,1.06843
ipsg_tall,synth_cells,22035
ipsg_tall,timed_endpoints,32286
ipsg_tall,wire_length_um,3.21582e+06
