source flow/scripts/layout_corners.tcl
source flow/scripts/layout_report.tcl
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# TIMING OF ONE MODE
set mode $::env(LAYOUT_MODE)
set prefix $::env(LAYOUT_REPORTS)/$mode
report_stage_timing $mode $prefix.timing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $prefix.$corner.setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $prefix.$corner.hold.rpt
  report_clock_latency -corner $corner > $prefix.$corner.latency.rpt
}

# LINKS BETWEEN THE CLOCKS
# In shift the scan chains cross between clk and cclk, timed as in one
# clock. Their worst hold slack bounds the skew between the two clock pins.
if {$mode == "shift" && [llength [get_clocks -quiet cclk]]} {
  foreach {from to} {clk cclk cclk clk} {
    report_checks -path_delay min -corner fast -from [get_clocks $from] -to [get_clocks $to] \
      -format full_clock_expanded -digits 1 > $prefix.fast.$from.$to.hold.rpt
    report_checks -path_delay max -corner slow -from [get_clocks $from] -to [get_clocks $to] \
      -digits 1 > $prefix.slow.$from.$to.setup.rpt
  }
}
