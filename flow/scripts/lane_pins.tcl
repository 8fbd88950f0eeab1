# LANE PINS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($::env(LANE_MACRO_HALO) * $dbu)}]

set north_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] - $halo <= [$die xMin] + 2 * $halo} {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  }
}
set span_top [expr {double($north_bottom - $halo) / $dbu}]
set span_bottom [expr {double([$die yMin] + $halo) / $dbu}]

set west_pins [get_ports {job_* scan_in* scan_en rst_n clk}]
set east_pins [get_ports {res_* scan_out*}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $span_bottom $span_top]
set_io_pin_constraint -pin_names $east_pins -region right:*
utl::info FLW 916 [format "lane pins: %d west between %.1f and %.1f um, %d east" \
  [llength $west_pins] $span_bottom $span_top [llength $east_pins]]
