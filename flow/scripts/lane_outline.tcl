# LANE OUTLINE
# LANE_DIE_SIZE ("width height" in um) overrides the outline that follows
# from the synthesized area.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(LANE_CORE_MARGIN)

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

if {[info exists ::env(LANE_DIE_SIZE)] && [llength $::env(LANE_DIE_SIZE)] == 2} {
  lassign $::env(LANE_DIE_SIZE) width height
  set core_width [expr {$width - 2 * $margin}]
  set core_height [expr {$height - 2 * $margin}]
} else {
  set core_area [expr {$area / ($::env(LANE_UTILIZATION) / 100.0)}]
  set core_width [expr {sqrt($core_area / $::env(LANE_ASPECT))}]
  set core_height [expr {$core_width * $::env(LANE_ASPECT)}]
}

# Whole sites and rows, so that nothing is lost at the core edge.
set core_width [expr {round(ceil($core_width / 0.054 - 1e-6)) * 0.054}]
set core_height [expr {round(ceil($core_height / 0.270 - 1e-6)) * 0.270}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

set width [format %.3f $width]
set height [format %.3f $height]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 910 [format "lane outline: %.1f um2 of cells and macros, die %s x %s um, core %s" \
  $area $width $height $::env(CORE_AREA)]
