# Clock plan
# The tree balanced the top's registers against the partitions' own trees,
# and the registers that capture a partition's outputs or an input port came
# out after the registers that launch into them: the flash slice at 449 ps
# at SS against the packer's from 419 ps, and a port's minimum delay of 0
# counts from the mean arrival. Each such path took three to seven hold
# buffers. Those capture registers are asked 40 ps ahead of the rest, which
# the tree builds as skew.
source [file join [file dirname [info script]] pin_flops.tcl]

set block [ord::get_db_block]
set early [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
      foreach flop [pin_flops $net 0 0] {
        dict set early [$flop getName] $flop
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getIoType] ne "INPUT" \
    || [regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_)} [$bterm getName]] } {
    continue
  }
  foreach flop [pin_flops $net 0 0] {
    dict set early [$flop getName] $flop
  }
}

set pins {}
foreach flop [dict values $early] {
  foreach iterm [$flop getITerms] {
    if { [$iterm isClocked] } {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
}
set_clock_latency -40 $pins
puts "Clock plan: [llength $pins] capture registers asked 40 ps early"
