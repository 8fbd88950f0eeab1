# TOP OUTLINE
# The die is the sum of its columns, west to east: the ingress and
# dispatcher region, the lanes, the node cache, the ordering controller's
# region, and the tag array and FIFO.

proc master_size {name} {
  set db [ord::get_db]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "top outline: no LEF for $name"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [master_size tiller_lane] lane_width lane_height
lassign [master_size fakeram7_256x256] cache_width cache_height
lassign [master_size fakeram_256x64] tag_width tag_height
set margin $::env(TOP_CORE_MARGIN)
set halo $::env(TOP_MACRO_HALO)

# The node-cache column needs room for the halos between its four macros.
set column_height [expr {4 * $lane_height + 3 * $::env(TOP_LANE_CHANNEL)}]
set core_height [expr {max($column_height + 2 * $halo, 4 * $cache_height + 10 * $halo)}]
set core_width [expr {$::env(TOP_WEST_WIDTH) + $lane_width + 2 * $halo + $::env(TOP_CACHE_CHANNEL) \
  + $cache_width + 2 * $halo + $::env(TOP_ORDER_WIDTH) + $tag_width + 2 * $halo}]

# Whole sites and rows.
set core_width [expr {round(ceil($core_width / 0.054 - 1e-6)) * 0.054}]
set core_height [expr {round(ceil($core_height / 0.270 - 1e-6)) * 0.270}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

# FROZEN OUTLINE
# From RTL freeze the die stays at TOP_DIE_SIZE, which must still hold the
# columns.
if {[info exists ::env(TOP_DIE_SIZE)] && [llength $::env(TOP_DIE_SIZE)] == 2} {
  lassign $::env(TOP_DIE_SIZE) frozen_width frozen_height
  if {$frozen_width < $width - 0.001 || $frozen_height < $height - 0.001} {
    utl::error FLW 944 [format "top outline: frozen die %s is smaller than the columns, %.3f x %.3f um" \
      $::env(TOP_DIE_SIZE) $width $height]
  }
  set width $frozen_width
  set height $frozen_height
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 941 [format "top outline: die %.3f x %.3f um, core %s" $width $height $::env(CORE_AREA)]
