# STAGING MACROS
# The macros' pins are on the left edge of their LEF, so both are mirrored
# about the y axis to face east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(LANE_MACRO_HALO) * $dbu)}]
set stagger [expr {round($::env(LANE_MACRO_STAGGER) * $dbu)}]

set north NULL
set south NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *stage_north* [$inst getName]]} { set north $inst }
  if {[string match *stage_south* [$inst getName]]} { set south $inst }
}
foreach {side inst} [list north $north south $south] {
  if {$inst eq "NULL"} {
    utl::error FLW 911 "lane macros: no staging macro for the $side side"
  }
}

# Snap a coordinate to the manufacturing grid and the M4 pin tracks.
proc snap_macro_coordinate {value pitch} {
  expr {int(ceil(double($value) / $pitch)) * $pitch}
}
set pitch [expr {round(0.048 * $dbu)}]

set north_width [[$north getMaster] getWidth]
set north_height [[$north getMaster] getHeight]
set north_x [snap_macro_coordinate [expr {[$core xMin] + $halo}] $pitch]
set north_y [expr {[$core yMax] - $halo - $north_height}]
set north_y [expr {int($north_y / $pitch) * $pitch}]
$north setOrient MY
$north setLocation $north_x $north_y
$north setPlacementStatus FIRM

set south_x [snap_macro_coordinate [expr {$north_x + $north_width + $stagger}] $pitch]
set south_y [snap_macro_coordinate [expr {[$core yMin] + $halo}] $pitch]
$south setOrient MY
$south setLocation $south_x $south_y
$south setPlacementStatus FIRM

foreach inst [list $north $south] {
  set box [$inst getBBox]
  utl::info FLW 912 [format "lane macros: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
