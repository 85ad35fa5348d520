# Registers on a partition pin's net
# Followed through buffers and inverters only, towards the driver (upstream)
# or towards the loads.
proc pin_flops { net upstream depth } {
  set found {}
  if { $depth > 8 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst isBlock] } {
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      if { ($upstream && $pin in {Q QN}) || (!$upstream && $pin eq "D") } {
        lappend found $inst
      }
      continue
    }
    if { ![regexp {^(BUF|INV)} $master] || [$iterm isOutputSignal] != $upstream } {
      continue
    }
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] != $upstream && [$other getNet] != "NULL" \
        && [[$other getMTerm] getSigType] eq "SIGNAL" } {
        lappend found {*}[pin_flops [$other getNet] $upstream [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
