name,figure,value
ppi_bank,bench_load_end_ns,707300
ppi_bank,bench_load_start_ns,25500
ppi_bank,bench_spoke_cycles,2052
ppi_bank,bench_standby_end_ns,2.0974e+06
ppi_bank,bench_standby_ns,600000
ppi_bank,bench_standby_start_ns,1.4974e+06
ppi_bank,cell_area_um2,308909
ppi_bank,core_area_um2,2.58572e+06
ppi_bank,die_area_um2,2.61329e+06
ppi_bank,excepted_endpoints,0
ppi_bank,exceptions,4
ppi_bank,hold_slack_ns,0.06155
ppi_bank,period_ns,10
ppi_bank,power_mw,5.93832
ppi_bank,setup_slack_ns,0.255441
ppi_bank,synth_cells,16306
ppi_bank,timed_endpoints,9226
ppi_bank,wire_length_um,1.39778e+06
ppi_top,bench_load_end_ns,707300
ppi_top,bench_load_start_ns,25500
ppi_top,bench_spoke_cycles,2052
ppi_top,bench_standby_end_ns,2.0974e+06
ppi_top,bench_standby_ns,600000
ppi_top,bench_standby_start_ns,1.4974e+06
ppi_top,cell_area_um2,518138
ppi_top,core_area_um2,1.34733e+07
ppi_top,die_area_um2,1.38818e+07
ppi_top,excepted_endpoints,1094
ppi_top,exceptions,22
ppi_top,hold_slack_ns,0.063833
ppi_top,max_delays_ns,185.384
ppi_top,period_ns,10
ppi_top,power_mw,54.9593
ppi_top,setup_slack_ns,0.726257
ppi_top,synth_cells,24687
ppi_top,timed_endpoints,17544
ppi_top,wire_length_um,1.90201e+06
