name,figure,value
bpe_bank,cell_area_um2,1800.11
bpe_bank,core_area_um2,2721.74
bpe_bank,die_area_um2,6167.34
bpe_bank,excepted_endpoints,0
bpe_bank,exceptions,2
bpe_bank,hold_slack_ns,0.009218
bpe_bank,period_ns,1.1494
bpe_bank,setup_slack_ns,0.067605
bpe_bank,synth_cells,7611
bpe_bank,timed_endpoints,12878
bpe_bank,wire_length_um,104363
