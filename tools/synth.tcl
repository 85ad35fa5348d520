# Synthesis of one level, driven by the variables that tools.mk sets

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set_thread_count [setting SYNTH_THREADS 1]

# Libraries
# The cell libraries come first because the first file sets the time unit (ps).
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_port_buffer [setting SYNTH_PORT_BUFFER]

# Registers
# Registers keep their names and stored polarity so that the equivalence check
# and the sign-off RTL check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Design
# SYNTH_BLACKBOXES keeps the named modules as boxes with their RTL ports,
# for a top synthesized before its partitions have timing views.
foreach box [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_slang -top [setting SYNTH_TOP] {*}[setting SYNTH_FILES]
link_design [setting SYNTH_TOP]
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort high -stages [setting SYNTH_STAGES]

report_cell_usage > [setting SYNTH_REPORTS]/synth_cells.txt
report_design_area > [setting SYNTH_REPORTS]/synth_area.txt
report_checks -path_count 5 > [setting SYNTH_REPORTS]/synth_paths.txt
write_netlist [setting SYNTH_NETLIST]
