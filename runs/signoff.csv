name,figure,value
edisto_rfe,bench_first_row_cycles,20
edisto_rfe,bench_idle_end_ns,11710
edisto_rfe,bench_idle_start_ns,11084
edisto_rfe,bench_load_end_ns,11084
edisto_rfe,bench_load_start_ns,4654
edisto_rfe,bench_window_cycles,32
edisto_rfe,cell_area_um2,16581.2
edisto_rfe,core_area_um2,54750.2
edisto_rfe,die_area_um2,55774.4
edisto_rfe,excepted_endpoints,1095
edisto_rfe,exceptions,16
edisto_rfe,hold_slack_ns,0.00367
edisto_rfe,max_delays_ns,11.0416
edisto_rfe,period_ns,1.0416
edisto_rfe,power_mw,150.622
edisto_rfe,setup_slack_ns,0.008176
edisto_rfe,synth_cells,103402
edisto_rfe,timed_endpoints,82750
edisto_rfe,wire_length_um,957637
edisto_rfe_1g0,bench_first_row_cycles,20
edisto_rfe_1g0,bench_idle_end_ns,11391
edisto_rfe_1g0,bench_idle_start_ns,10791
edisto_rfe_1g0,bench_load_end_ns,10791
edisto_rfe_1g0,bench_load_start_ns,4620
edisto_rfe_1g0,bench_window_cycles,32
edisto_rfe_1g0,cell_area_um2,16581.2
edisto_rfe_1g0,core_area_um2,54750.2
edisto_rfe_1g0,die_area_um2,55774.4
edisto_rfe_1g0,excepted_endpoints,1095
edisto_rfe_1g0,exceptions,16
edisto_rfe_1g0,hold_slack_ns,0.003245
edisto_rfe_1g0,max_delays_ns,11
edisto_rfe_1g0,period_ns,1
edisto_rfe_1g0,power_mw,154.517
edisto_rfe_1g0,setup_slack_ns,0.003592
edisto_rfe_1g0,synth_cells,103402
edisto_rfe_1g0,timed_endpoints,82750
edisto_rfe_1g0,wire_length_um,957637
