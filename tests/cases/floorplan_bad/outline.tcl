# Outline of a small bank for the floorplan check's failing case
set die_area {0.000 0.000 102.438 48.330}
set core_area {1.080 1.080 101.358 47.250}
set macro_band {1.080 13.632 101.358 47.250}
set pin_channel 5.0

set macro_placement {
}

set pin_plan {
  {bottom 2.049 45.073 {op_* res_* stat_* rst_n scan_en}}
  {bottom 50.195 52.243 {clk}}
  {top 2.049 100.389 {scan_in* scan_out*}}
}
