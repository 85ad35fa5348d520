# Outline of a small bank for the floorplan check's failing case; the
# layout places g_pair[2].u_ram_high 3 um west of where this outline says
set die_area {0.000 0.000 102.438 48.330}
set core_area {1.080 1.080 101.358 47.250}
set macro_band {1.080 13.632 101.358 47.250}
set pin_channel 5.0

set macro_placement {
  {{u_undo_ram.u_macro} fakeregfile_64x64 6.080 19.248 MX}
  {{g_pair[0].u_ram_low.u_macro} fakeregfile_128x64 14.440 13.632 R180}
  {{g_pair[0].u_ram_high.u_macro} fakeregfile_128x64 27.800 13.632 MX}
  {{g_pair[1].u_ram_low.u_macro} fakeregfile_128x64 36.160 13.632 R180}
  {{g_pair[1].u_ram_high.u_macro} fakeregfile_128x64 49.520 13.632 MX}
  {{g_pair[2].u_ram_low.u_macro} fakeregfile_128x64 57.880 13.632 R180}
  {{g_pair[2].u_ram_high.u_macro} fakeregfile_128x64 74.240 13.632 MX}
  {{g_pair[3].u_ram_low.u_macro} fakeregfile_128x64 79.600 13.632 R180}
  {{g_pair[3].u_ram_high.u_macro} fakeregfile_128x64 92.960 13.632 MX}
}

set pin_plan {
  {bottom 2.049 45.073 {op_* res_* stat_* rst_n scan_en}}
  {bottom 50.195 52.243 {clk}}
  {top 2.049 100.389 {scan_in* scan_out*}}
}
