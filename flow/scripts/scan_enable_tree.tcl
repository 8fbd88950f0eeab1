# SCAN ENABLE TREE
# scan_en is held by case analysis in the functional constraints, so repair
# builds no proper tree for it. Its tree is built here after global
# placement and kept dont_touch: the pins are split by halving the longer
# side until each group has at most SCAN_ENABLE_FANOUT pins, and the
# buffers are grouped the same way up to one root next to the port.

set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
set net [$port getNet]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)

# Earlier steps may have put buffers and inverter pairs on scan_en. They
# are taken out first, and all the pins below them go into the new tree. A
# pin that sees scan_en inverted stops the step, since it cannot be moved.
set sinks {}
set removed {}
set pending [list $net 0]
while {[llength $pending]} {
  set pending [lassign $pending current inverted]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master_name -> kind]} {
      lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend removed $inst
    } elseif {$inverted} {
      utl::error FLW 926 "scan enable tree: [$inst getName] sees scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}

# Items are {iterm x y}; returns a list of groups.
proc split_scan_enable_group {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_scan_enable_group [lrange $sorted 0 $half-1] $fanout] \
         [split_scan_enable_group [lrange $sorted $half end] $fanout]
}

set items {}
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lappend items [list $iterm [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set load_count [llength $items]

set level 0
set buffer_count 0
set tree {}
while {[llength $items] > 1} {
  set next {}
  set index 0
  foreach group [split_scan_enable_group $items $fanout] {
    set name "scan_enable_${level}_$index"
    set group_net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    [$buffer findITerm Y] connect $group_net
    [$buffer findITerm A] connect $net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $group_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffer_count
  }
  set items $next
  incr level
  if {[llength $items] <= 1} break
}

# The root sits next to the port.
if {[llength $items] == 1} {
  set root [[lindex $items 0 0] getInst]
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  $root setLocation [expr {max([$core xMin], [$pin_box xMin])}] \
    [expr {min(max([$core yMin], [$pin_box yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
}

foreach object $tree {
  $object setDoNotTouch 1
}

utl::info FLW 925 "scan enable tree: $load_count pins, $buffer_count buffers in $level levels"
