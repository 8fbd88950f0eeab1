# TOP REGIONS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]

set lanes {}
set caches {}
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  switch -glob [$inst getName] {
    u_lane* { lappend lanes $inst }
    *u_tag* - *u_fifo* { lappend east $inst }
    default { lappend caches $inst }
  }
}
set lane_west [tcl::mathfunc::min {*}[lmap inst $lanes { [$inst getBBox] xMin }]]
set lane_east [tcl::mathfunc::max {*}[lmap inst $lanes { [$inst getBBox] xMax }]]
set cache_east [tcl::mathfunc::max {*}[lmap inst $caches { [$inst getBBox] xMax }]]
set east_west [tcl::mathfunc::min {*}[lmap inst $east { [$inst getBBox] xMin }]]

proc make_region {name box patterns} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 944 "top regions: no cells for $name"
  }
  utl::info FLW 945 "top regions: $name holds $count cells"
}

# Port and repair buffers belong to no region, and the placer keeps them out
# of the regions. A free column of TOP_BUFFER_COLUMN um beside each region
# gives them room next to the pins and the regions' edges.
set column [expr {round($::env(TOP_BUFFER_COLUMN) * $dbu)}]
make_region west_region [list [expr {[$core xMin] + $column}] [$core yMin] [expr {$lane_west - $halo}] [$core yMax]] \
  {u_ingress.* u_dispatch.*}
make_region order_region [list [expr {$cache_east + $halo + $column}] [$core yMin] \
  [expr {$east_west - $halo - $column}] [$core yMax]] {u_order.*}

# CHANNELS
# No rows remain between the lanes (MACRO_ROWS_HALO_Y is half a channel),
# so the channels carry wires only. Each must still be no wider than the
# plan allows.
set sorted [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $lanes]
for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
  set gap [expr {[[[lindex $sorted $index+1] getBBox] yMin] - [[[lindex $sorted $index] getBBox] yMax]}]
  if {$gap > round($::env(TOP_MAX_CHANNEL) * $dbu)} {
    utl::error FLW 946 "top regions: a lane channel of [expr {double($gap) / $dbu}] um"
  }
}
