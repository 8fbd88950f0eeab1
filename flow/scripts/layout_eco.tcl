source flow/scripts/layout_corners.tcl
source flow/scripts/layout_report.tcl
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(LAYOUT_SIGNAL_LAYERS) -clock $::env(LAYOUT_CLOCK_LAYERS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ROUTED TIMING
# One session a mode, with that mode's constraints. Endpoints under the
# margins, at either corner, are mended on the routed database. Without
# any, the database passes unchanged.
set mode $::env(LAYOUT_MODE)
extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing eco_${mode}_before $::env(LAYOUT_REPORTS)/eco_$mode.before.timing
set setup_margin $::env(LAYOUT_ECO_SETUP_MARGIN)
set hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $setup_margin]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
utl::info FLW 960 "routed eco, mode $mode: $setup_misses setup and $hold_misses hold endpoints under the margins"

# ECO
if {$setup_misses || $hold_misses} {
  remove_fillers
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(LAYOUT_REPORTS)/6_1_eco_drc.rpt -or_seed 1 -verbose 1
  filler_placement $::env(LAYOUT_FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)

if {$setup_misses || $hold_misses} {
  extract_parasitics -for_timing -ext_model_file $rules
}
report_stage_timing eco_${mode}_after $::env(LAYOUT_REPORTS)/eco_$mode.after.timing
