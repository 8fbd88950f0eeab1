# TOP PINS
# From RTL freeze the pins come from their record. Before it they were
# placed by the rules below.
source flow/scripts/frozen_pins.tcl
if {[file exists $::env(TOP_PIN_RECORD)]} {
  place_frozen_pins $::env(TOP_PIN_RECORD)
} else {
  set west_pins [get_ports {clk rst_n s_axis_* scan_in* scan_en}]
  set east_pins [get_ports {cclk crst_n m_axis_* scan_out*}]
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -pin_names $east_pins -region right:*
  utl::info FLW 947 "top pins: [llength $west_pins] west, [llength $east_pins] east"
}
