# SCAN FLOPS
# Every flop becomes the scan flop of its drive and flavour. SDFH has QN only, like the DFFHQN that it replaces, so
# the function is unchanged and every chain inverts at each stage. SE and SI are wired when the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} continue
  if {![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
    lappend kept $master
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavour]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  incr swapped
}

set kept [lsort -unique $kept]
utl::info FLW 910 "$swapped flops swapped to scan flops"
if {[llength $kept]} {
  utl::warn FLW 911 "flops without a scan twin stay as they are: $kept"
}
