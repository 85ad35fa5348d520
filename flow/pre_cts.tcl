# Macro clocks off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, which costs hold buffers on every macro input. Each
# macro clock pin, or the clock gate that alone drives it, is taken off here
# and joined to a leaf of the register tree in post_cts.tcl.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc drives_macros_only { inst } {
  set output [$inst findITerm GCLK]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  if { $loads eq {} } {
    return 0
  }
  foreach load $loads {
    if { ![[[$load getInst] getMaster] isBlock] } {
      return 0
    }
  }
  return 1
}

set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] || [drives_macros_only $inst] } {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 40 "Took [llength $::macro_clock_pins] macro clock pins and memory clock gates off [$clock_net getName]."
