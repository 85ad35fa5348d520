# Macro clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, which costs hold buffers on every macro input. Their
# clock pins are taken off here and joined to a leaf of the register tree in
# post_cts.tcl.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 40 "Took [llength $::macro_clock_pins] macro clock pins off [$clock_net getName]."
