run,level,cells,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
bank-place-1,bpe_bank,5619,placement,+62.0,0,+17.9,not run,not run,3340,bank_flow_setup.rst
bank-place-2,bpe_bank,5613,placement,+33.2,0,+19.5,not run,not run,3341,bank_flow_setup.rst
bank-place-3,bpe_bank,5620,placement,+68.4,0,+17.7,not run,not run,3350,bank_flow_setup.rst
bank-cts-1,bpe_bank,5620,clock tree,+5.9,0,-316.6,not run,not run,not read,bank_macro_clock.rst
bank-cts-2,bpe_bank,5620,clock tree,+28.1,0,-66.2,not run,not run,not read,bank_macro_clock.rst
bank-cts-3,bpe_bank,5620,clock tree,+33.6,0,-9.4,not run,not run,not read,bank_macro_clock.rst
bank-cts-4,bpe_bank,5620,clock tree,+16.4,0,-12.9,not run,not run,3618,bank_row_density.rst
bank-cts-5,bpe_bank,5733,clock tree,+43.2,0,+9.1,not run,not run,3731,bank_row_density.rst
bank-grt-1,bpe_bank,5733,global route,+22.4,0,+10.8,34,not run,not read,bank_row_density.rst
packer-place-1,bpe_packer,16619,placement,+25.8,0,+17.6,not run,not run,not read,packer_placement.rst
packer-cts-1,bpe_packer,17510,clock tree,+36.9,0,+10.0,not run,not run,not read,packer_placement.rst
packer-cts-2,bpe_packer,17510,clock tree,+36.4,0,+10.0,not run,not run,9394,packer_placement.rst
packer-place-2,bpe_packer,17592,placement,+49.6,0,+17.6,not run,not run,8969,packer_placement.rst
packer-place-3,bpe_packer,16892,placement,+48.6,0,+17.6,not run,not run,not read,packer_placement.rst
packer-cts-3,bpe_packer,16892,clock tree,+47.0,0,+10.0,not run,not run,9351,packer_placement.rst
packer-grt-1,bpe_packer,16892,global route,+35.0,0,+10.2,94,not run,not read,packer_placement.rst
bank-grt-2,bpe_bank,7299,global route,+30.2,0,+10.0,255,not run,not read,partition_utilization.rst
bank-grt-5,bpe_bank,7299,global route,+33.3,0,+9.0,28,not run,not read,partition_utilization.rst
bank-route-1,bpe_bank,7299,detailed route,not read,not read,not read,28,541,not read,partition_utilization.rst
bank-route-2,bpe_bank,7299,detailed route,not read,not read,not read,255,1331,not read,partition_utilization.rst
bank-route-3,bpe_bank,7299,detailed route,not read,not read,not read,30,0,not read,partition_utilization.rst
bank-final-1,bpe_bank,7299,final,+24.8,0,+8.9,12,18,4200,partition_utilization.rst
packer-final-1,bpe_packer,16888,final,+39.1,0,+5.6,103,4,not read,partition_utilization.rst
packer-final-2,bpe_packer,16888,final,+40.4,0,+8.5,not read,1,not read,partition_utilization.rst
packer-final-3,bpe_packer,16888,final,+43.0,0,+5.0,105,0,9403,partition_utilization.rst
bank-final-2,bpe_bank,7611,final,+38.9,0,+9.2,7,17,4293,partition_signoff.rst
packer-final-4,bpe_packer,16843,final,+52.0,0,+9.1,not read,0,9426,partition_signoff.rst
bank-route-4,bpe_bank,7611,detailed route,not read,not read,not read,7,17,not read,bank_pin_channel.rst
bank-route-5,bpe_bank,7611,detailed route,not read,not read,not read,7,15,not read,bank_pin_channel.rst
bank-route-6,bpe_bank,7611,detailed route,not read,not read,not read,8,0,not read,bank_pin_channel.rst
bank-route-7,bpe_bank,7611,detailed route,not read,not read,not read,8,0,not read,bank_pin_channel.rst
bank-route-8,bpe_bank,7611,detailed route,not read,not read,not read,6,0,not read,bank_pin_channel.rst
bank-final-3,bpe_bank,7611,final,+46.7,0,+6.3,8,0,4290,bank_pin_channel.rst
packer-final-5,bpe_packer,16838,final,+37.7,0,+7.7,51,0,9415,partition_signoff.rst
packer-final-6,bpe_packer,16838,final,+47.6,0,+9.1,71,0,9370,partition_signoff.rst
top-place-1,bpe_top,19138,placement,+104.8,0,+16.0,not run,not run,38598,top_floorplan.rst
top-place-2,bpe_top,19138,placement,+78.3,0,+18.2,not run,not run,38463,top_floorplan.rst
top-final-1,bpe_top,26946,final,+102.1,0,+6.9,36,0,not read,top_power_grid.rst
top-place-3,bpe_top,not read,global route,-573.9,not read,+13.8,2761,not run,not read,top_floorplan.rst
top-place-4,bpe_top,not read,placement,+33.3,0,+18.2,not run,not run,not read,top_floorplan.rst
top-place-5,bpe_top,not read,placement,-278.1,not read,+13.9,not run,not run,not read,top_floorplan.rst
top-place-6,bpe_top,18235,placement,+56.5,0,+13.6,not run,not run,41114,top_floorplan.rst
top-final-6,bpe_top,27426,final,+66.1,0,+7.4,not read,1,not read,top_routed.rst
top-final-8,bpe_top,28124,final,+102.3,0,+7.6,190,1,not read,top_routed.rst
top-final-9,bpe_top,not read,final,not read,not read,not read,not read,0,not read,top_routed.rst
top-place-11,bpe_top,not read,placement,-90.3,not read,+17.8,not run,not run,not read,top_floorplan.rst
top-place-12,bpe_top,18454,placement,+70.7,0,+18.0,not run,not run,41036,top_floorplan.rst
top-final-12,bpe_top,25800,final,+80.4,0,+9.9,941,0,not read,top_routed.rst
bank-final-4,bpe_bank,7611,final,+46.7,0,+6.3,126,0,4290,partition_signoff.rst
packer-final-7,bpe_packer,16826,final,+40.0,0,+5.1,17,0,9362,partition_signoff.rst
top-final-13,bpe_top,25872,final,not read,not read,not read,38,0,not read,top_power_grid.rst
top-final-14,bpe_top,25589,final,not read,not read,not read,not read,0,41708,top_power_grid.rst
top-final-15,bpe_top,30545,final,not read,not read,not read,49,0,42098,top_signoff.rst
hold-0,bpe_top,30545,final,not read,not read,not read,not read,0,42098,top_hold_views.rst
hold-2,bpe_top,29926,final,not read,not read,not read,not read,not read,not read,top_hold_views.rst
hold-1,bpe_top,25674,final,not read,not read,not read,not read,0,41720,top_hold_views.rst
full-1,bpe_bank,10787,final,+31.3,0,+8.2,2,0,6151,full_signoff.rst
full-1,bpe_packer,22717,final,+62.6,0,+7.5,66,0,13055,full_signoff.rst
full-1,bpe_top,26859,final,+28.6,0,+9.9,292,0,54460,full_signoff.rst
full-1-eco,bpe_bank,10787,eco,+25.2,0,+8.2,not read,0,6151,eco_bank_round1.rst
full-1-eco,bpe_packer,22717,eco,+24.3,0,+7.5,not read,0,13055,eco_packer_round1.rst
full-1-eco,bpe_top,26859,eco,+26.8,0,+9.9,not read,38472 cells out of place,54460,full_signoff.rst
full-2,bpe_bank,10787,final,+31.3,0,+8.2,2,0,6151,full_signoff.rst
full-2,bpe_packer,22717,final,+62.6,0,+7.5,66,0,13055,full_signoff.rst
full-2,bpe_top,26859,final,+28.6,0,+9.9,292,0,54460,full_signoff.rst
full-2-eco,bpe_bank,10787,eco,+25.2,0,+8.2,not read,0,6151,eco_bank_round1.rst
full-2-eco,bpe_packer,22717,eco,+24.3,0,+7.5,not read,0,13055,eco_packer_round1.rst
full-2-eco,bpe_top,26859,eco,+26.8,0,+9.9,not read,0,54460,eco_top_round1.rst
full-3,bpe_bank,10787,final,+31.3,0,+8.2,2,0,6151,full_signoff.rst
full-3,bpe_packer,22717,final,+62.6,0,+7.5,66,0,13055,full_signoff.rst
full-3,bpe_top,26859,final,+28.6,0,+9.9,292,0,54460,full_signoff.rst
full-3-eco,bpe_bank,10787,eco,+25.2,0,+8.2,not read,0,6151,eco_bank_round1.rst
full-3-eco,bpe_packer,22717,eco,+24.3,0,+7.5,not read,0,13055,eco_packer_round1.rst
full-3-eco,bpe_top,26859,eco,+26.8,0,+9.9,not read,0,54460,eco_top_round1.rst
1g-top-1,bpe_top,29825,route,-135.0,-229.1,+10.0,1717,0,54460,top_1g_plan.rst
1g-top-1-eco,bpe_top,29825,eco,+17.2,0,+10.0,not read,0,54460,top_1g_plan.rst
1g-top-2,bpe_top,not read,cts,+25.9,0,+10.1,3725,not run,54460,top_1g_plan.rst
1g-top-2b,bpe_top,not read,cts,+25.5,0,+10.0,3072,not run,54460,top_1g_plan.rst
1g-top-3,bpe_top,not read,cts,+34.8,0,+10.1,731,1467,54460,top_1g_plan.rst
1g-top-3b-first,bpe_top,31077,route,+16.4,0,+7.9,not read,0,54460,top_1g_plan.rst
1g-top-3b,bpe_top,29266,route,+41.3,0,+8.4,21,0,54460,top_1g_plan.rst
1g-top-4,bpe_top,not read,cts,-11.8,-11.8,+9.9,not read,not run,54460,top_1g_plan.rst
fe-eco-try1-apply,bpe_top,not read,eco,-494.6,-7970.6,-18.4,213,0,54460,format_errors_eco.rst
fe-eco-try1-round,bpe_top,not read,eco,not read,not read,not read,not read,2554,54460,format_errors_eco.rst
fe-1g-try1-apply,bpe_top,not read,eco,-350.7,-6203.3,-11.3,425,0,54460,format_errors_1g.rst
fe-1g-try1-round,bpe_top,not read,eco,not read,not read,not read,not read,7381,54460,format_errors_1g.rst
fe-eco-try2-apply,bpe_top,not read,eco,-130.3,-4413.8,-16.7,not read,0,54460,format_errors_eco.rst
fe-eco-try2-round,bpe_top,30059,eco,+14.5,0,+5.4,not read,0,54460,format_errors_eco.rst
fe-1g-try2-apply,bpe_top,not read,eco,-202.9,-6086.0,-4.9,not read,0,54460,format_errors_1g.rst
fe-1g-try2-round,bpe_top,not read,eco,+16.9,0,not read,not read,4564,54460,format_errors_1g.rst
fe-1g-try3-apply,bpe_top,not read,eco,-89.8,-353.9,-2.7,not read,0,54460,format_errors_1g.rst
fe-1g-try4-apply,bpe_top,not read,eco,-71.4,-230.1,-2.3,not read,0,54460,format_errors_1g.rst
fe-eco-apply,bpe_top,not read,eco,-7.0,-21.8,-6.2,not read,0,54460,format_errors_eco.rst
fe-eco-round,bpe_top,30049,eco,+15.6,0,+5.6,not read,0,54460,format_errors_eco.rst
fe-1g-apply,bpe_top,not read,eco,-7.2,-7.2,-12.6,not read,0,54460,format_errors_1g.rst
fe-1g-round,bpe_top,30063,eco,+17.0,0,+5.8,not read,0,54460,format_errors_1g.rst
fe6-eco-round,bpe_top,30518,eco,+19.0,0,+5.1,not read,0,54460,format_errors_eco.rst
fe6-eco-early-leaves,bpe_top,not read,eco,+19.7,0,+5.0,not read,0,54460,format_errors_eco.rst
fe6-eco-one-per-leaf,bpe_top,not read,eco,-9.0,-9.0,+7.6,not read,0,54460,format_errors_eco.rst
fe6-1g-round,bpe_top,29246,eco,+15.3,0,+5.7,not read,0,54460,format_errors_1g.rst
fe7-eco-own-leaves,bpe_top,30523,eco,+17.3,0,+5.1,not read,0,54460,format_errors_eco.rst
fe7-eco-branch-among,bpe_top,30525,eco,+19.6,0,+5.4,not read,0,54460,format_errors_eco.rst
fe7-eco-branch-beside,bpe_top,30525,eco,+17.4,0,+5.1,not read,0,54460,format_errors_eco.rst
fe7-eco-reread-15,bpe_top,30586,eco,-29.5,-29.5,+5.5,not read,0,54460,format_errors_eco.rst
fe7-eco-margin-5,bpe_top,30520,eco,+6.5,0,+5.0,not read,0,54460,format_errors_eco.rst
fe7-eco-design-free,bpe_top,30722,eco,not read,not read,not read,not read,0,54460,format_errors_eco.rst
fe7-eco-round,bpe_top,30521,eco,+6.5,0,+5.1,not read,0,54460,format_errors_eco.rst
fe7-1g-round,bpe_top,29235,eco,+23.2,0,+5.3,not read,0,54460,format_errors_1g.rst
