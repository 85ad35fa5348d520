# One mode's constraints resolved on a routed database, for chip integration
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_spef $::env(LAYOUT_SPEF)

# The port delays then count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_CONSTRAINTS)
write_sdc -digits 4 $::env(LAYOUT_SDC)

# The writer names the slow library in every set_driving_cell. The name is
# dropped so that the file serves a session of any corner, as the source does.
set file [open $::env(LAYOUT_SDC)]
set text [read $file]
close $file
regsub -all -- {-library \S+ } $text {} text

set block [ord::get_db_block]
set file [open $::env(LAYOUT_SDC) w]
puts $file "# [$block getName], mode $::env(SIGNOFF_MODE), core_clk [format %.1f [get_property [get_clocks core_clk] period]] ps"
set database [file join {*}[lrange [file split $::env(LAYOUT_IN)] end-2 end]]
puts $file "# resolved from $::env(LAYOUT_CONSTRAINTS) on $database and its SPEF"
puts -nonewline $file $text
close $file
