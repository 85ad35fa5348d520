name,figure,value
bpe_bank,bench_beats_per_cycle,1
bpe_bank,bench_cycles,87222
bpe_bank,bench_idle_lookup_cycles,11
bpe_bank,cell_area_um2,1802.92
bpe_bank,core_area_um2,2634.94
bpe_bank,die_area_um2,6150.95
bpe_bank,excepted_endpoints,0
bpe_bank,exceptions,2
bpe_bank,hold_slack_ns,0.008161
bpe_bank,period_ns,1.1494
bpe_bank,power_mw,16.0293
bpe_bank,setup_slack_ns,0.031268
bpe_bank,synth_cells,7766
bpe_bank,timed_endpoints,12914
bpe_bank,wire_length_um,101687
bpe_bank_1g,bench_beats_per_cycle,1
bpe_bank_1g,bench_cycles,87545
bpe_bank_1g,bench_idle_lookup_cycles,11
bpe_bank_1g,cell_area_um2,1846.48
bpe_bank_1g,core_area_um2,2634.94
bpe_bank_1g,die_area_um2,6150.95
bpe_bank_1g,excepted_endpoints,0
bpe_bank_1g,exceptions,2
bpe_bank_1g,hold_slack_ns,0.008866
bpe_bank_1g,period_ns,1
bpe_bank_1g,power_mw,18.2949
bpe_bank_1g,setup_slack_ns,0.039103
bpe_bank_1g,synth_cells,7815
bpe_bank_1g,timed_endpoints,12914
bpe_bank_1g,wire_length_um,104886
bpe_bank_eco,bench_beats_per_cycle,1
bpe_bank_eco,bench_cycles,87334
bpe_bank_eco,bench_idle_lookup_cycles,11
bpe_bank_eco,cell_area_um2,1802.79
bpe_bank_eco,core_area_um2,2634.94
bpe_bank_eco,die_area_um2,6150.95
bpe_bank_eco,excepted_endpoints,0
bpe_bank_eco,exceptions,2
bpe_bank_eco,hold_slack_ns,0.008161
bpe_bank_eco,period_ns,1.1111
bpe_bank_eco,power_mw,16.1035
bpe_bank_eco,setup_slack_ns,0.025211
bpe_bank_eco,synth_cells,7766
bpe_bank_eco,timed_endpoints,12914
bpe_bank_eco,wire_length_um,101695
bpe_packer,bench_beats_per_cycle,1
bpe_packer,bench_cycles,87222
bpe_packer,bench_idle_lookup_cycles,11
bpe_packer,cell_area_um2,3755.33
bpe_packer,core_area_um2,5219.28
bpe_packer,die_area_um2,13055.2
bpe_packer,excepted_endpoints,0
bpe_packer,exceptions,2
bpe_packer,hold_slack_ns,0.007545
bpe_packer,period_ns,1.1494
bpe_packer,power_mw,24.752
bpe_packer,setup_slack_ns,0.062558
bpe_packer,synth_cells,16968
bpe_packer,timed_endpoints,23056
bpe_packer,wire_length_um,189671
bpe_packer_1g,bench_beats_per_cycle,1
bpe_packer_1g,bench_cycles,87545
bpe_packer_1g,bench_idle_lookup_cycles,11
bpe_packer_1g,cell_area_um2,3883.76
bpe_packer_1g,core_area_um2,5219.28
bpe_packer_1g,die_area_um2,13055.2
bpe_packer_1g,excepted_endpoints,0
bpe_packer_1g,exceptions,2
bpe_packer_1g,hold_slack_ns,0.007966
bpe_packer_1g,period_ns,1
bpe_packer_1g,power_mw,28.6575
bpe_packer_1g,setup_slack_ns,0.037555
bpe_packer_1g,synth_cells,17144
bpe_packer_1g,timed_endpoints,23056
bpe_packer_1g,wire_length_um,187360
bpe_packer_eco,bench_beats_per_cycle,1
bpe_packer_eco,bench_cycles,87334
bpe_packer_eco,bench_idle_lookup_cycles,11
bpe_packer_eco,cell_area_um2,3755.34
bpe_packer_eco,core_area_um2,5219.28
bpe_packer_eco,die_area_um2,13055.2
bpe_packer_eco,excepted_endpoints,0
bpe_packer_eco,exceptions,2
bpe_packer_eco,hold_slack_ns,0.007495
bpe_packer_eco,period_ns,1.1111
bpe_packer_eco,power_mw,25.1554
bpe_packer_eco,setup_slack_ns,0.024287
bpe_packer_eco,synth_cells,16968
bpe_packer_eco,timed_endpoints,23056
bpe_packer_eco,wire_length_um,189662
bpe_top,bench_beats_per_cycle,1
bpe_top,bench_cycles,87222
bpe_top,bench_idle_lookup_cycles,11
bpe_top,cell_area_um2,4047.96
bpe_top,core_area_um2,53378.2
bpe_top,die_area_um2,54460.1
bpe_top,excepted_endpoints,324
bpe_top,exceptions,10
bpe_top,hold_slack_ns,0.009857
bpe_top,max_delays_ns,11.1494
bpe_top,period_ns,1.1494
bpe_top,power_mw,98.0314
bpe_top,setup_slack_ns,0.028632
bpe_top,synth_cells,15059
bpe_top,timed_endpoints,23856
bpe_top,wire_length_um,209371
bpe_top_1g,bench_beats_per_cycle,1
bpe_top_1g,bench_cycles,87545
bpe_top_1g,bench_idle_lookup_cycles,11
bpe_top_1g,cell_area_um2,4089.6
bpe_top_1g,core_area_um2,53378.2
bpe_top_1g,die_area_um2,54460.1
bpe_top_1g,excepted_endpoints,324
bpe_top_1g,exceptions,10
bpe_top_1g,hold_slack_ns,0.009422
bpe_top_1g,max_delays_ns,11
bpe_top_1g,period_ns,1
bpe_top_1g,power_mw,112.399
bpe_top_1g,setup_slack_ns,0.030016
bpe_top_1g,synth_cells,15164
bpe_top_1g,timed_endpoints,23856
bpe_top_1g,wire_length_um,218955
bpe_top_1g_format_errors,bench_beats_per_cycle,1
bpe_top_1g_format_errors,bench_cycles,88685
bpe_top_1g_format_errors,bench_idle_lookup_cycles,11
bpe_top_1g_format_errors,cell_area_um2,4120.37
bpe_top_1g_format_errors,core_area_um2,53378.2
bpe_top_1g_format_errors,die_area_um2,54460.1
bpe_top_1g_format_errors,excepted_endpoints,324
bpe_top_1g_format_errors,exceptions,10
bpe_top_1g_format_errors,hold_slack_ns,0.003464
bpe_top_1g_format_errors,max_delays_ns,11
bpe_top_1g_format_errors,period_ns,1
bpe_top_1g_format_errors,power_mw,112.431
bpe_top_1g_format_errors,setup_slack_ns,0.030025
bpe_top_1g_format_errors,synth_cells,15304
bpe_top_1g_format_errors,timed_endpoints,24000
bpe_top_1g_format_errors,wire_length_um,221038
bpe_top_eco,bench_beats_per_cycle,1
bpe_top_eco,bench_cycles,87334
bpe_top_eco,bench_idle_lookup_cycles,11
bpe_top_eco,cell_area_um2,4048.22
bpe_top_eco,core_area_um2,53378.2
bpe_top_eco,die_area_um2,54460.1
bpe_top_eco,excepted_endpoints,324
bpe_top_eco,exceptions,10
bpe_top_eco,hold_slack_ns,0.009857
bpe_top_eco,max_delays_ns,11.1111
bpe_top_eco,period_ns,1.1111
bpe_top_eco,power_mw,99.0362
bpe_top_eco,setup_slack_ns,0.026829
bpe_top_eco,synth_cells,15059
bpe_top_eco,timed_endpoints,23856
bpe_top_eco,wire_length_um,209379
bpe_top_eco_format_errors,bench_beats_per_cycle,1
bpe_top_eco_format_errors,bench_cycles,88458
bpe_top_eco_format_errors,bench_idle_lookup_cycles,11
bpe_top_eco_format_errors,cell_area_um2,4078.32
bpe_top_eco_format_errors,core_area_um2,53378.2
bpe_top_eco_format_errors,die_area_um2,54460.1
bpe_top_eco_format_errors,excepted_endpoints,324
bpe_top_eco_format_errors,exceptions,10
bpe_top_eco_format_errors,hold_slack_ns,0.005063
bpe_top_eco_format_errors,max_delays_ns,11.1111
bpe_top_eco_format_errors,period_ns,1.1111
bpe_top_eco_format_errors,power_mw,99.0628
bpe_top_eco_format_errors,setup_slack_ns,0.026638
bpe_top_eco_format_errors,synth_cells,15227
bpe_top_eco_format_errors,timed_endpoints,24000
bpe_top_eco_format_errors,wire_length_um,211443
