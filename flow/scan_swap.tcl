# Mux-D scan flops in place of the plain flops
# DFFHQN and SDFH share CLK, D and QN, so each flop is rebuilt under its own
# name on the scan master and its pins are joined again. SI stays open until
# the chains are stitched after the first placement. Scan flops take the first
# flavour whatever flavour the plain flop had.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$::env(SCAN_FLOP_SUFFIX)]
  if { $scan_master == "NULL" } {
    utl::error FLW 20 "No scan twin SDFH${drive}_$::env(SCAN_FLOP_SUFFIX) for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^ASYNC}]]
if { $plain > 0 } {
  utl::error FLW 21 "$plain flops have no scan twin."
}
utl::info FLW 22 "Swapped $swapped flops for scan flops."
