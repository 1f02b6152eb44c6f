name,figure,value
ppi_bank,bench_load_active_end_ns,413537
ppi_bank,bench_load_active_start_ns,330833
ppi_bank,bench_load_blank_end_ns,124072
ppi_bank,bench_load_blank_start_ns,41368
ppi_bank,bench_load_end_ns,707300
ppi_bank,bench_load_start_ns,25500
ppi_bank,bench_spoke_cycles,2052
ppi_bank,bench_standby_active_end_ns,2.85332e+06
ppi_bank,bench_standby_active_start_ns,2.77061e+06
ppi_bank,bench_standby_blank_end_ns,1.59208e+06
ppi_bank,bench_standby_blank_start_ns,1.50937e+06
ppi_bank,bench_standby_end_ns,2.85332e+06
ppi_bank,bench_standby_ns,165409
ppi_bank,bench_standby_start_ns,1.50937e+06
ppi_bank,cell_area_um2,306456
ppi_bank,core_area_um2,2.58572e+06
ppi_bank,die_area_um2,2.61329e+06
ppi_bank,excepted_endpoints,0
ppi_bank,exceptions,4
ppi_bank,hold_slack_ns,0.053546
ppi_bank,period_ns,10
ppi_bank,power_mw,0.442669
ppi_bank,setup_slack_ns,0.179807
ppi_bank,synth_cells,16314
ppi_bank,timed_endpoints,8918
ppi_bank,wire_length_um,1.38985e+06
ppi_bank_spare,bench_load_active_end_ns,413537
ppi_bank_spare,bench_load_active_start_ns,330833
ppi_bank_spare,bench_load_blank_end_ns,124072
ppi_bank_spare,bench_load_blank_start_ns,41368
ppi_bank_spare,bench_load_end_ns,707300
ppi_bank_spare,bench_load_start_ns,25500
ppi_bank_spare,bench_spoke_cycles,2052
ppi_bank_spare,bench_standby_active_end_ns,2.85332e+06
ppi_bank_spare,bench_standby_active_start_ns,2.77061e+06
ppi_bank_spare,bench_standby_blank_end_ns,1.59208e+06
ppi_bank_spare,bench_standby_blank_start_ns,1.50937e+06
ppi_bank_spare,bench_standby_end_ns,2.85332e+06
ppi_bank_spare,bench_standby_ns,165409
ppi_bank_spare,bench_standby_start_ns,1.50937e+06
ppi_bank_spare,cell_area_um2,323482
ppi_bank_spare,core_area_um2,2.58572e+06
ppi_bank_spare,die_area_um2,2.61329e+06
ppi_bank_spare,excepted_endpoints,0
ppi_bank_spare,exceptions,4
ppi_bank_spare,hold_slack_ns,0.05334
ppi_bank_spare,period_ns,10
ppi_bank_spare,power_mw,0.442971
ppi_bank_spare,setup_slack_ns,0.172506
ppi_bank_spare,synth_cells,16314
ppi_bank_spare,timed_endpoints,8918
ppi_bank_spare,wire_length_um,1.40259e+06
ppi_top,bench_load_active_end_ns,413537
ppi_top,bench_load_active_start_ns,330833
ppi_top,bench_load_blank_end_ns,124072
ppi_top,bench_load_blank_start_ns,41368
ppi_top,bench_load_end_ns,707300
ppi_top,bench_load_start_ns,25500
ppi_top,bench_spoke_cycles,2052
ppi_top,bench_standby_active_end_ns,2.85332e+06
ppi_top,bench_standby_active_start_ns,2.77061e+06
ppi_top,bench_standby_blank_end_ns,1.59208e+06
ppi_top,bench_standby_blank_start_ns,1.50937e+06
ppi_top,bench_standby_end_ns,2.85332e+06
ppi_top,bench_standby_ns,165409
ppi_top,bench_standby_start_ns,1.50937e+06
ppi_top,cell_area_um2,544307
ppi_top,core_area_um2,1.22866e+07
ppi_top,die_area_um2,1.26768e+07
ppi_top,excepted_endpoints,1090
ppi_top,exceptions,22
ppi_top,hold_slack_ns,0.050018
ppi_top,max_delays_ns,185.384
ppi_top,period_ns,10
ppi_top,power_mw,10.515
ppi_top,setup_slack_ns,0.533207
ppi_top,synth_cells,24857
ppi_top,timed_endpoints,17800
ppi_top,wire_length_um,2.0098e+06
ppi_top_eco,bench_load_active_end_ns,413537
ppi_top_eco,bench_load_active_start_ns,330833
ppi_top_eco,bench_load_blank_end_ns,124072
ppi_top_eco,bench_load_blank_start_ns,41368
ppi_top_eco,bench_load_end_ns,707300
ppi_top_eco,bench_load_start_ns,25500
ppi_top_eco,bench_spoke_cycles,2052
ppi_top_eco,bench_standby_active_end_ns,2.85332e+06
ppi_top_eco,bench_standby_active_start_ns,2.77061e+06
ppi_top_eco,bench_standby_blank_end_ns,1.59208e+06
ppi_top_eco,bench_standby_blank_start_ns,1.50937e+06
ppi_top_eco,bench_standby_end_ns,2.85332e+06
ppi_top_eco,bench_standby_ns,165409
ppi_top_eco,bench_standby_start_ns,1.50937e+06
ppi_top_eco,cell_area_um2,545534
ppi_top_eco,core_area_um2,1.22866e+07
ppi_top_eco,die_area_um2,1.26768e+07
ppi_top_eco,excepted_endpoints,1090
ppi_top_eco,exceptions,22
ppi_top_eco,hold_slack_ns,0.046765
ppi_top_eco,max_delays_ns,185.384
ppi_top_eco,period_ns,10
ppi_top_eco,power_mw,10.1733
ppi_top_eco,setup_slack_ns,0.523579
ppi_top_eco,synth_cells,24937
ppi_top_eco,timed_endpoints,17806
ppi_top_eco,wire_length_um,2.03242e+06
ppi_top_fix,bench_load_active_end_ns,413537
ppi_top_fix,bench_load_active_start_ns,330833
ppi_top_fix,bench_load_blank_end_ns,124072
ppi_top_fix,bench_load_blank_start_ns,41368
ppi_top_fix,bench_load_end_ns,707300
ppi_top_fix,bench_load_start_ns,25500
ppi_top_fix,bench_spoke_cycles,2052
ppi_top_fix,bench_standby_active_end_ns,2.85332e+06
ppi_top_fix,bench_standby_active_start_ns,2.77061e+06
ppi_top_fix,bench_standby_blank_end_ns,1.59208e+06
ppi_top_fix,bench_standby_blank_start_ns,1.50937e+06
ppi_top_fix,bench_standby_end_ns,2.85332e+06
ppi_top_fix,bench_standby_ns,165409
ppi_top_fix,bench_standby_start_ns,1.50937e+06
ppi_top_fix,cell_area_um2,565900
ppi_top_fix,core_area_um2,1.22866e+07
ppi_top_fix,die_area_um2,1.26768e+07
ppi_top_fix,excepted_endpoints,1098
ppi_top_fix,exceptions,22
ppi_top_fix,hold_slack_ns,0.068174
ppi_top_fix,max_delays_ns,185.384
ppi_top_fix,period_ns,10
ppi_top_fix,power_mw,10.2344
ppi_top_fix,setup_slack_ns,0.026814
ppi_top_fix,synth_cells,24834
ppi_top_fix,timed_endpoints,17737
ppi_top_fix,wire_length_um,2.13518e+06
ppi_top_spare,bench_load_active_end_ns,413537
ppi_top_spare,bench_load_active_start_ns,330833
ppi_top_spare,bench_load_blank_end_ns,124072
ppi_top_spare,bench_load_blank_start_ns,41368
ppi_top_spare,bench_load_end_ns,707300
ppi_top_spare,bench_load_start_ns,25500
ppi_top_spare,bench_spoke_cycles,2052
ppi_top_spare,bench_standby_active_end_ns,2.85332e+06
ppi_top_spare,bench_standby_active_start_ns,2.77061e+06
ppi_top_spare,bench_standby_blank_end_ns,1.59208e+06
ppi_top_spare,bench_standby_blank_start_ns,1.50937e+06
ppi_top_spare,bench_standby_end_ns,2.85332e+06
ppi_top_spare,bench_standby_ns,165409
ppi_top_spare,bench_standby_start_ns,1.50937e+06
ppi_top_spare,cell_area_um2,562718
ppi_top_spare,core_area_um2,1.22866e+07
ppi_top_spare,die_area_um2,1.26768e+07
ppi_top_spare,excepted_endpoints,1090
ppi_top_spare,exceptions,22
ppi_top_spare,hold_slack_ns,0.046935
ppi_top_spare,max_delays_ns,185.384
ppi_top_spare,period_ns,10
ppi_top_spare,power_mw,10.1799
ppi_top_spare,setup_slack_ns,0.490046
ppi_top_spare,synth_cells,24937
ppi_top_spare,timed_endpoints,17806
ppi_top_spare,wire_length_um,2.04774e+06
