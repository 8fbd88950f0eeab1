# The released routed ECO reads its constraints before extraction, which put
# the top's port-budget reference on a memory's clock pin 19 ps late at FF
# (run keyed_top_route_2). This runs that script unchanged, with every
# extraction followed by the constraints again, so that the released
# layouts still rebuild from it byte for byte.
rename extract_parasitics extract_parasitics_only
proc extract_parasitics {args} {
  extract_parasitics_only {*}$args
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  if {[llength [info procs flat_hold_inputs]]} {
    flat_hold_inputs
  }
}
source flow/scripts/layout_eco.tcl
