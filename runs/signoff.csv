name,figure,value
bpe_bank,bench_beats_per_cycle,1
bpe_bank,bench_cycles,87222
bpe_bank,bench_idle_lookup_cycles,11
bpe_bank,cell_area_um2,1838.6
bpe_bank,core_area_um2,2634.94
bpe_bank,die_area_um2,6150.95
bpe_bank,excepted_endpoints,0
bpe_bank,exceptions,2
bpe_bank,hold_slack_ns,0.005042
bpe_bank,period_ns,1.1494
bpe_bank,power_mw,16.0197
bpe_bank,setup_slack_ns,0.045883
bpe_bank,synth_cells,7774
bpe_bank,timed_endpoints,12918
bpe_bank,wire_length_um,103502
bpe_bank_1g,bench_beats_per_cycle,1
bpe_bank_1g,bench_cycles,87545
bpe_bank_1g,bench_idle_lookup_cycles,11
bpe_bank_1g,cell_area_um2,1855.22
bpe_bank_1g,core_area_um2,2634.94
bpe_bank_1g,die_area_um2,6150.95
bpe_bank_1g,excepted_endpoints,0
bpe_bank_1g,exceptions,2
bpe_bank_1g,hold_slack_ns,0.009704
bpe_bank_1g,period_ns,1
bpe_bank_1g,power_mw,18.2493
bpe_bank_1g,setup_slack_ns,0.044002
bpe_bank_1g,synth_cells,7924
bpe_bank_1g,timed_endpoints,12918
bpe_bank_1g,wire_length_um,100979
bpe_bank_eco,bench_beats_per_cycle,1
bpe_bank_eco,bench_cycles,87334
bpe_bank_eco,bench_idle_lookup_cycles,11
bpe_bank_eco,cell_area_um2,1838.63
bpe_bank_eco,core_area_um2,2634.94
bpe_bank_eco,die_area_um2,6150.95
bpe_bank_eco,excepted_endpoints,0
bpe_bank_eco,exceptions,2
bpe_bank_eco,hold_slack_ns,0.005057
bpe_bank_eco,period_ns,1.1111
bpe_bank_eco,power_mw,16.0784
bpe_bank_eco,setup_slack_ns,0.033446
bpe_bank_eco,synth_cells,7774
bpe_bank_eco,timed_endpoints,12918
bpe_bank_eco,wire_length_um,103502
bpe_packer,bench_beats_per_cycle,1
bpe_packer,bench_cycles,87222
bpe_packer,bench_idle_lookup_cycles,11
bpe_packer,cell_area_um2,3765.12
bpe_packer,core_area_um2,5219.28
bpe_packer,die_area_um2,13055.2
bpe_packer,excepted_endpoints,0
bpe_packer,exceptions,2
bpe_packer,hold_slack_ns,0.007911
bpe_packer,period_ns,1.1494
bpe_packer,power_mw,24.8633
bpe_packer,setup_slack_ns,0.055148
bpe_packer,synth_cells,16836
bpe_packer,timed_endpoints,23064
bpe_packer,wire_length_um,191038
bpe_packer_1g,bench_beats_per_cycle,1
bpe_packer_1g,bench_cycles,87545
bpe_packer_1g,bench_idle_lookup_cycles,11
bpe_packer_1g,cell_area_um2,3877.99
bpe_packer_1g,core_area_um2,5219.28
bpe_packer_1g,die_area_um2,13055.2
bpe_packer_1g,excepted_endpoints,0
bpe_packer_1g,exceptions,2
bpe_packer_1g,hold_slack_ns,0.009286
bpe_packer_1g,period_ns,1
bpe_packer_1g,power_mw,28.7524
bpe_packer_1g,setup_slack_ns,0.046807
bpe_packer_1g,synth_cells,17001
bpe_packer_1g,timed_endpoints,23064
bpe_packer_1g,wire_length_um,188964
bpe_packer_eco,bench_beats_per_cycle,1
bpe_packer_eco,bench_cycles,87334
bpe_packer_eco,bench_idle_lookup_cycles,11
bpe_packer_eco,cell_area_um2,3765.11
bpe_packer_eco,core_area_um2,5219.28
bpe_packer_eco,die_area_um2,13055.2
bpe_packer_eco,excepted_endpoints,0
bpe_packer_eco,exceptions,2
bpe_packer_eco,hold_slack_ns,0.007911
bpe_packer_eco,period_ns,1.1111
bpe_packer_eco,power_mw,25.2704
bpe_packer_eco,setup_slack_ns,0.027143
bpe_packer_eco,synth_cells,16836
bpe_packer_eco,timed_endpoints,23064
bpe_packer_eco,wire_length_um,191029
bpe_top,bench_beats_per_cycle,1
bpe_top,bench_cycles,87222
bpe_top,bench_idle_lookup_cycles,11
bpe_top,cell_area_um2,4102.32
bpe_top,core_area_um2,53378.2
bpe_top,die_area_um2,54460.1
bpe_top,excepted_endpoints,324
bpe_top,exceptions,10
bpe_top,hold_slack_ns,0.007103
bpe_top,max_delays_ns,11.1494
bpe_top,period_ns,1.1494
bpe_top,power_mw,98.2746
bpe_top,setup_slack_ns,0.057044
bpe_top,synth_cells,15198
bpe_top,timed_endpoints,24024
bpe_top,wire_length_um,209239
bpe_top_1g,bench_beats_per_cycle,1
bpe_top_1g,bench_cycles,87545
bpe_top_1g,bench_idle_lookup_cycles,11
bpe_top_1g,cell_area_um2,4039.55
bpe_top_1g,core_area_um2,53378.2
bpe_top_1g,die_area_um2,54460.1
bpe_top_1g,excepted_endpoints,324
bpe_top_1g,exceptions,10
bpe_top_1g,hold_slack_ns,0.008697
bpe_top_1g,max_delays_ns,11
bpe_top_1g,period_ns,1
bpe_top_1g,power_mw,112.125
bpe_top_1g,setup_slack_ns,0.028603
bpe_top_1g,synth_cells,15385
bpe_top_1g,timed_endpoints,24024
bpe_top_1g,wire_length_um,207001
bpe_top_1g_format_errors,bench_beats_per_cycle,1
bpe_top_1g_format_errors,bench_cycles,88685
bpe_top_1g_format_errors,bench_idle_lookup_cycles,11
bpe_top_1g_format_errors,cell_area_um2,4068.37
bpe_top_1g_format_errors,core_area_um2,53378.2
bpe_top_1g_format_errors,die_area_um2,54460.1
bpe_top_1g_format_errors,excepted_endpoints,324
bpe_top_1g_format_errors,exceptions,10
bpe_top_1g_format_errors,hold_slack_ns,0.004657
bpe_top_1g_format_errors,max_delays_ns,11
bpe_top_1g_format_errors,period_ns,1
bpe_top_1g_format_errors,power_mw,112.171
bpe_top_1g_format_errors,setup_slack_ns,0.030054
bpe_top_1g_format_errors,synth_cells,15320
bpe_top_1g_format_errors,timed_endpoints,24168
bpe_top_1g_format_errors,wire_length_um,209470
bpe_top_eco,bench_beats_per_cycle,1
bpe_top_eco,bench_cycles,87334
bpe_top_eco,bench_idle_lookup_cycles,11
bpe_top_eco,cell_area_um2,4115.73
bpe_top_eco,core_area_um2,53378.2
bpe_top_eco,die_area_um2,54460.1
bpe_top_eco,excepted_endpoints,324
bpe_top_eco,exceptions,10
bpe_top_eco,hold_slack_ns,0.00941
bpe_top_eco,max_delays_ns,11.1111
bpe_top_eco,period_ns,1.1111
bpe_top_eco,power_mw,99.2713
bpe_top_eco,setup_slack_ns,0.009804
bpe_top_eco,synth_cells,15198
bpe_top_eco,timed_endpoints,24024
bpe_top_eco,wire_length_um,209457
bpe_top_eco_format_errors,bench_beats_per_cycle,1
bpe_top_eco_format_errors,bench_cycles,88467
bpe_top_eco_format_errors,bench_idle_lookup_cycles,11
bpe_top_eco_format_errors,cell_area_um2,4146.07
bpe_top_eco_format_errors,core_area_um2,53378.2
bpe_top_eco_format_errors,die_area_um2,54460.1
bpe_top_eco_format_errors,excepted_endpoints,324
bpe_top_eco_format_errors,exceptions,10
bpe_top_eco_format_errors,hold_slack_ns,0.005025
bpe_top_eco_format_errors,max_delays_ns,11.1111
bpe_top_eco_format_errors,period_ns,1.1111
bpe_top_eco_format_errors,power_mw,99.3169
bpe_top_eco_format_errors,setup_slack_ns,0.009654
bpe_top_eco_format_errors,synth_cells,15263
bpe_top_eco_format_errors,timed_endpoints,24168
bpe_top_eco_format_errors,wire_length_um,213806
