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
# margins, at either corner, and pins over their slew or capacitance limit
# are mended on the routed database. Without any, the database passes
# unchanged. The scan enable nets are constant in mode func, so only mode
# shift sees their slew.
set mode $::env(LAYOUT_MODE)
extract_parasitics -for_timing -ext_model_file $rules
source flow/scripts/flat_hold.tcl
flat_hold_inputs
report_stage_timing eco_${mode}_before $::env(LAYOUT_REPORTS)/eco_$mode.before.timing
set setup_margin $::env(LAYOUT_ECO_SETUP_MARGIN)
set hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $setup_margin]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
utl::info FLW 960 "routed eco, mode $mode: $setup_misses setup and $hold_misses hold endpoints under the margins"
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 961 "routed eco, mode $mode: $electrical_misses pins over their slew or capacitance limit"

# DRIVERS OVER THEIR LIMIT
# A net with a pin over its slew or capacitance limit gets a stronger
# buffer as its driver, where the driver is a buffer weaker than BUFx6f.
# Repair on the routed database had put new buffers beside the node-cache
# column, where no row takes a repeater, and left more misses than it
# mended (run top_route_8). Upsizing first changes the hold and setup
# figures, so these are counted again after it.
proc eco_stronger_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  sta::with_output_to_variable listing {
    report_check_types -max_slew -max_capacitance -violators
  }
  set swapped {}
  foreach line [split $listing \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[dict exists $swapped [$driver getName]]} continue
      if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        set stronger [$db findMaster BUFx6f_ASAP7_75t_$vt]
        $driver swapMaster $stronger
        dict set swapped [$driver getName] $master
      }
    }
  }
  utl::info FLW 963 "routed eco: [dict size $swapped] drivers swapped for BUFx6f"
  return [dict size $swapped]
}

# ECO
set eco [expr {$setup_misses || $hold_misses || $electrical_misses}]
if {$eco} {
  remove_fillers
  global_route -start_incremental
  if {$electrical_misses && [eco_stronger_drivers]} {
    set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin]]
    set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin]]
    utl::info FLW 964 "routed eco, mode $mode: $setup_misses setup and $hold_misses hold endpoints under the margins after it"
  }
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

if {$eco} {
  extract_parasitics -for_timing -ext_model_file $rules
  utl::info FLW 962 [format "routed eco, mode %s: %d pins over their slew or capacitance limit after it" $mode \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
report_stage_timing eco_${mode}_after $::env(LAYOUT_REPORTS)/eco_$mode.after.timing
