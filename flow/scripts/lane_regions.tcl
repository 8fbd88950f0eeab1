# ENGINE REGIONS
# Fewer than four engines stand in one row, each the full height, because an
# open slot of the 2 x 2 array would leave a quarter of the middle unused
# and crowd the rest. The regions are inclusive, and channels stay free
# between them for the buses and the buffers that no region holds.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(LANE_REGION_CHANNEL) * $dbu)}]
set result_column [expr {round($::env(LANE_RESULT_COLUMN) * $dbu)}]

# Engines by hierarchy: the first level of the name that holds "engine".
set engines {}
foreach inst [$block getInsts] {
  if {[regexp $::env(LANE_ENGINE_REGEX) [$inst getName] -> engine]} {
    dict lappend engines $engine $inst
  }
}
set names [lsort -dictionary [dict keys $engines]]
if {[llength $names] < 1 || [llength $names] > 4} {
  utl::error FLW 913 "engine regions: found [llength $names] engines ($names), room for 1 to 4"
}

# Regions start east of the staging macros and their halo.
set west [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west [expr {max($west, [[$inst getBBox] xMax])}]
  }
}
set west [expr {$west + round($::env(LANE_MACRO_HALO) * $dbu) + $channel}]
set east [expr {[$core xMax] - $result_column}]
set south [expr {[$core yMin] + $channel / 2}]
set north [expr {[$core yMax] - $channel / 2}]
set row [expr {round(0.270 * $dbu)}]
set levels [expr {[llength $names] == 4 ? 2 : 1}]
set columns [expr {[llength $names] / $levels}]
set column_width [expr {($east - $west - ($columns - 1) * $channel) / $columns}]
set row_height [expr {(($north - $south - ($levels - 1) * $channel) / $levels / $row) * $row}]

set index 0
foreach name $names {
  set column [expr {$index % $columns}]
  set level [expr {$index / $columns}]
  set x0 [expr {$west + $column * ($column_width + $channel)}]
  set y0 [expr {$south + $level * ($row_height + $channel)}]
  set y0 [expr {($y0 / $row) * $row}]
  set x1 [expr {$x0 + $column_width}]
  set y1 [expr {$y0 + $row_height}]

  set region_name "engine_region_$index"
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $region_name]
  set area 0.0
  foreach inst [dict get $engines $name] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set fill [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
  utl::info FLW 914 [format "engine regions: %s, %d cells, %.0f %% of %.1f x %.1f um at %.1f %.1f" \
    $name [llength [dict get $engines $name]] [expr {100 * $fill}] \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  if {$fill > $::env(LANE_REGION_MAX_FILL)} {
    utl::error FLW 915 "engine regions: $name fills [format %.0f [expr {100 * $fill}]] % of its region"
  }
  incr index
}
