# SCAN FLOP SWAP
# Each flop keeps its name and its D, CLK and QN nets; SI is wired later by
# the stitch. ASAP7's scan flops have QN only, so a chain inverts at every
# flop. No scan flop has an asynchronous reset, so such a flop stops the
# flow.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: the netlist has no scan_en net"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}

if {[llength $refused]} {
  utl::error FLW 902 "scan swap: no scan twin for [llength $refused] flops, first [lrange $refused 0 9]"
}
utl::info FLW 903 "scan swap: $swapped flops now scan flops"
