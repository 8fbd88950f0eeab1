source flow/scripts/layout_corners.tcl
source flow/scripts/layout_report.tcl
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(LAYOUT_DONT_USE)

# GLOBAL ROUTE
set_routing_layers -signal $::env(LAYOUT_SIGNAL_LAYERS) -clock $::env(LAYOUT_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(LAYOUT_SIGNAL_LAYERS) $::env(LAYOUT_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(LAYOUT_REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_0_grt $::env(LAYOUT_REPORTS)/5_0_grt.timing

# REPAIR ON GLOBAL ROUTES
# The scan enable nets again with the case lifted, as at the tree stage, and
# every net with LAYOUT_SLEW_MARGIN percent of slew and capacitance kept in
# hand for what the detailed routes add.
set margin $::env(LAYOUT_SLEW_MARGIN)
if {$::env(LAYOUT_SCAN_ENABLE_REPAIR)} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
repair_design -slew_margin $margin -cap_margin $margin
repair_timing -setup -setup_margin $::env(LAYOUT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(LAYOUT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_REPORTS)/5_1_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt $::env(LAYOUT_REPORTS)/5_1_grt.timing

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
