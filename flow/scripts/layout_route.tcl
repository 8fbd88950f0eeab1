source flow/scripts/layout_corners.tcl
source flow/scripts/layout_report.tcl
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# DETAILED ROUTE
# The seed is fixed, so that a run repeats with the same thread count.
set_routing_layers -signal $::env(LAYOUT_SIGNAL_LAYERS) -clock $::env(LAYOUT_CLOCK_LAYERS)
detailed_route -output_drc $::env(LAYOUT_REPORTS)/5_2_route_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file $::env(LAYOUT_REPORTS)/5_2_antennas.rpt

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing 5_2_route $::env(LAYOUT_REPORTS)/5_2_route.timing
