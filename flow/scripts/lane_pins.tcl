# LANE PINS
# From RTL freeze the pins come from their record. Before it they were
# placed by the rules below.
source flow/scripts/frozen_pins.tcl
if {[file exists $::env(LANE_PIN_RECORD)]} {
  place_frozen_pins $::env(LANE_PIN_RECORD)
} else {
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
  set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $span_bottom $span_top]

  # EAST PINS
  # The result port and the scan outputs are spread evenly over the east edge
  # in the order of their names, on the tracks of the pin layer. Placed for
  # wire length alone, 99 of the 272 lay in the lowest 10 um of the edge, and
  # the top's routes crowded beside each lane there (run top_route_1).
  set east_names {}
  foreach bterm [$block getBTerms] {
    if {[string match res_* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
      lappend east_names [$bterm getName]
    }
  }
  set east_names [lsort -dictionary $east_names]
  set pitch 0.048
  set offset 0.012
  set east_bottom [expr {double([$die yMin] + $halo) / $dbu}]
  set east_top [expr {double([$die yMax] - $halo) / $dbu}]
  set step [expr {($east_top - $east_bottom) / [llength $east_names]}]
  set x [expr {double([$die xMax]) / $dbu}]
  set index 0
  foreach name $east_names {
    set y [expr {$east_bottom + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] -force_to_die_boundary
    incr index
  }
  utl::info FLW 916 [format "lane pins: %d west between %.1f and %.1f um, %d east every %.3f um" \
    [llength $west_pins] $span_bottom $span_top [llength $east_names] $step]
}
