# TOP MACROS
# The memories' pins are on the left edge of their LEF, so in R0 they face
# west, towards the lanes and the ordering controller.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]
set pitch [expr {round(0.048 * $dbu)}]
proc snap_up {value pitch} {
  expr {int(ceil(double($value) / $pitch)) * $pitch}
}
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 942 "top macros: no macro matches $pattern"
}
proc place_macro {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# LANES
set lane_x [snap_up [expr {[$core xMin] + round($::env(TOP_WEST_WIDTH) * $dbu) + $halo}] $pitch]
set channel [expr {round($::env(TOP_LANE_CHANNEL) * $dbu)}]
set y [expr {[$core yMin] + $halo}]
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [find_macro "u_lane$lane"]
  place_macro $inst $lane_x [snap_up $y $pitch]
  set y [expr {[[$inst getBBox] yMax] + $channel}]
}
set lane_east [[[find_macro u_lane0] getBBox] xMax]

# NODE CACHE
set cache_x [snap_up [expr {$lane_east + $halo + round($::env(TOP_CACHE_CHANNEL) * $dbu) + $halo}] $pitch]
set caches {}
foreach name {u_pin_left u_pin_right u_way_left u_way_right} {
  lappend caches [find_macro "*.$name.*"]
}
set cache_height [[[lindex $caches 0] getMaster] getHeight]
set gap [expr {([$core dy] - 4 * $cache_height) / 5}]
set y [expr {[$core yMin] + $gap}]
foreach inst $caches {
  place_macro $inst $cache_x [snap_up $y $pitch]
  set y [expr {$y + $cache_height + $gap}]
}

# EAST EDGE
# The tag array in the north half, the FIFO in the south half next to the
# m_axis_ pins.
set tag [find_macro "*.u_tag.*"]
set fifo [find_macro "*.u_fifo.*"]
foreach {inst share} [list $tag 3 $fifo 1] {
  set x [expr {[$core xMax] - $halo - [[$inst getMaster] getWidth]}]
  set y [expr {[$core yMin] + [$core dy] * $share / 4 - [[$inst getMaster] getHeight] / 2}]
  place_macro $inst [expr {($x / $pitch) * $pitch}] [snap_up $y $pitch]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  utl::info FLW 943 [format "top macros: %s at %.2f %.2f to %.2f %.2f" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
