name,figure,value
bpe_bank,bench_beats_per_cycle,1
bpe_bank,bench_cycles,95213
bpe_bank,bench_idle_lookup_cycles,11
bpe_bank,cell_area_um2,1797.63
bpe_bank,core_area_um2,2634.94
bpe_bank,die_area_um2,6150.95
bpe_bank,excepted_endpoints,0
bpe_bank,exceptions,2
bpe_bank,hold_slack_ns,0.005766
bpe_bank,period_ns,1.1494
bpe_bank,power_mw,57.4718
bpe_bank,setup_slack_ns,0.055057
bpe_bank,synth_cells,7611
bpe_bank,timed_endpoints,12878
bpe_bank,wire_length_um,100020
bpe_packer,bench_beats_per_cycle,1
bpe_packer,bench_cycles,95213
bpe_packer,bench_idle_lookup_cycles,11
bpe_packer,cell_area_um2,3721.25
bpe_packer,core_area_um2,5219.28
bpe_packer,die_area_um2,13055.2
bpe_packer,excepted_endpoints,0
bpe_packer,exceptions,2
bpe_packer,hold_slack_ns,0.005257
bpe_packer,period_ns,1.1494
bpe_packer,power_mw,30.0123
bpe_packer,setup_slack_ns,0.052104
bpe_packer,synth_cells,16826
bpe_packer,timed_endpoints,23048
bpe_packer,wire_length_um,188112
bpe_top,bench_beats_per_cycle,1
bpe_top,bench_cycles,95213
bpe_top,bench_idle_lookup_cycles,11
bpe_top,cell_area_um2,4353.02
bpe_top,core_area_um2,53378.2
bpe_top,die_area_um2,54460.1
bpe_top,excepted_endpoints,324
bpe_top,exceptions,10
bpe_top,hold_slack_ns,0.016619
bpe_top,max_delays_ns,11.1494
bpe_top,period_ns,1.1494
bpe_top,power_mw,269.469
bpe_top,setup_slack_ns,0.072594
bpe_top,synth_cells,14876
bpe_top,timed_endpoints,23856
bpe_top,wire_length_um,199247
