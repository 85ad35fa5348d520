# The kit gives M8 and M9 no resistance, which stops the drop analysis of the
# final report. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# The flow's own drop estimate takes the bump model of the sign-off
# configuration: 16 um pads, VDD and VSS alternating every 25 um along rows
# 50 um apart, so that each rail has one bump every 50 um.
set_pdnsim_source_settings -bump_dx 25 -bump_dy 50 -bump_size 16 -bump_interval 2
