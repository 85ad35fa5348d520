# Bank pin registers beside the banks
# The top's registers that capture a bank's results or drive its requests,
# through buffers and inverters only, are held in the channel under the
# bank's pins during global placement. Left to the placer, the eastern banks'
# registers stood up to 118 um from their pins, and the nets between took
# chains of repair buffers. The placer keeps every other cell out of a
# region, so each box is sized for its registers alone: a whole strip under
# the pins emptied the channel there and crowded its east end, and detailed
# routing stopped with unrouted nets.
source $::env(OUTLINE_TCL)
source [file join [file dirname [info script]] pin_flops.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density 0.6

# Channel from the banks' places
foreach entry $block_placement {
  lassign $entry name master x y orient
  set box [[$block findInst $name] getBBox]
  if { $master eq "bpe_bank" && $orient eq "MX" } {
    set channel_low [expr {[$box yMax] + $block_halo * $dbu}]
  }
  if { $master eq "bpe_bank" && $orient eq "R0" } {
    set channel_high [expr {[$box yMin] - $block_halo * $dbu}]
  }
}

# Registers by column of banks, with the span of the pins that they serve
set columns [dict create]
set spans [dict create]
foreach entry $block_placement {
  lassign $entry name master x y orient
  if { $master ne "bpe_bank" } {
    continue
  }
  set bank [$block findInst $name]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [regexp {^(clk|rst_n|scan_)} [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach flop [pin_flops $net [expr {![$iterm isOutputSignal]}] 0] {
      dict set columns $x flops [$flop getName] $flop
      dict lappend spans $x [[$iterm getBBox] xMin]
    }
  }
}

set held 0
foreach column [dict keys $columns] {
  set flops [dict values [dict get $columns $column flops]]
  set pins [lsort -integer [dict get $spans $column]]
  set area 0
  foreach flop $flops {
    set master [$flop getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set width [expr {$area / $density / ($channel_high - $channel_low)}]
  set middle [expr {([lindex $pins 0] + [lindex $pins end]) / 2}]
  set x1 [expr {round($middle - $width / 2)}]
  set x2 [expr {round($middle + $width / 2)}]
  set name "banks_at_[format %.0f [expr {$column}]]_pins"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 [expr {round($channel_low)}] $x2 [expr {round($channel_high)}]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  incr held [llength $flops]
  puts [format "Region %s: %d registers in (%.1f, %.1f) to (%.1f, %.1f) um" $name [llength $flops] \
    [expr {$x1 / double($dbu)}] [expr {$channel_low / double($dbu)}] [expr {$x2 / double($dbu)}] \
    [expr {$channel_high / double($dbu)}]]
}
puts "Bank pin registers held beside their banks: $held"
