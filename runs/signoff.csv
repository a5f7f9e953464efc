name,figure,value
edisto_rfe,bench_first_row_cycles,20
edisto_rfe,bench_idle_end_ns,11809
edisto_rfe,bench_idle_start_ns,11183
edisto_rfe,bench_load_end_ns,11183
edisto_rfe,bench_load_start_ns,4750
edisto_rfe,bench_window_cycles,32
edisto_rfe,cell_area_um2,17093.2
edisto_rfe,core_area_um2,54750.2
edisto_rfe,die_area_um2,55774.4
edisto_rfe,excepted_endpoints,1219
edisto_rfe,exceptions,16
edisto_rfe,hold_slack_ns,-0.002466
edisto_rfe,max_delays_ns,11.0416
edisto_rfe,period_ns,1.0416
edisto_rfe,power_mw,150.284
edisto_rfe,setup_slack_ns,-0.058867
edisto_rfe,synth_cells,101382
edisto_rfe,timed_endpoints,82430
edisto_rfe,wire_length_um,889811
