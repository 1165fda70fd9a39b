name,figure,value
kiviuq_amc,bench_classify_cycles,36682
kiviuq_amc,bench_frame_interval_cycles,256
kiviuq_amc,bench_latency_cycles,3
kiviuq_amc,bench_samples_per_kcycle,1000
kiviuq_amc,cell_area_um2,1.68854e+06
kiviuq_amc,core_area_um2,3.5546e+06
kiviuq_amc,die_area_um2,3.63927e+06
kiviuq_amc,excepted_endpoints,4798
kiviuq_amc,exceptions,10
kiviuq_amc,hold_slack_ns,0.073048
kiviuq_amc,max_delays_ns,7.3
kiviuq_amc,period_ns,7.3
kiviuq_amc,power_mw,84.8982
kiviuq_amc,setup_slack_ns,0.01995
kiviuq_amc,synth_cells,142942
kiviuq_amc,timed_endpoints,51434
kiviuq_amc,wire_length_um,4.41088e+06
kiviuq_amc_fold,bench_classify_cycles,36682
kiviuq_amc_fold,bench_frame_interval_cycles,256
kiviuq_amc_fold,bench_latency_cycles,3
kiviuq_amc_fold,bench_samples_per_kcycle,1000
kiviuq_amc_fold,cell_area_um2,1.65187e+06
kiviuq_amc_fold,core_area_um2,3.5546e+06
kiviuq_amc_fold,die_area_um2,3.63927e+06
kiviuq_amc_fold,excepted_endpoints,1261
kiviuq_amc_fold,exceptions,9
kiviuq_amc_fold,hold_slack_ns,0.016803
kiviuq_amc_fold,max_delays_ns,7.3
kiviuq_amc_fold,period_ns,7.3
kiviuq_amc_fold,power_mw,85.0067
kiviuq_amc_fold,setup_slack_ns,0.051062
kiviuq_amc_fold,synth_cells,144171
kiviuq_amc_fold,timed_endpoints,51434
kiviuq_amc_fold,wire_length_um,4.38502e+06
