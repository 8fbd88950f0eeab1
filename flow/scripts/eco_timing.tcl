source flow/scripts/layout_corners.tcl
source flow/scripts/layout_report.tcl
source flow/scripts/flat_hold.tcl
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(LAYOUT_SIGNAL_LAYERS) -clock $::env(LAYOUT_CLOCK_LAYERS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set mode $::env(LAYOUT_MODE)

set new_cells {}
set file [open $::env(LAYOUT_CELLS)]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} { dict set new_cells $name 1 }
}
close $file

# ROUTED TIMING
# The constraints are read after extraction, so that the port budgets
# count from the register that sign-off takes as their reference. Read
# before it, as the released ECO does, they took a memory's clock pin
# 19 ps late (run keyed_top_route_2).
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
flat_hold_inputs
report_stage_timing eco_${mode}_before $::env(LAYOUT_REPORTS)/eco_$mode.before.timing
set setup_margin $::env(LAYOUT_ECO_SETUP_MARGIN)
set hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
proc misses {delay margin} {
  llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
}
set setup_misses [misses max $setup_margin]
set hold_misses [misses min $hold_margin]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 991 "eco timing, mode $mode: $setup_misses setup and $hold_misses hold endpoints under the margins,\
  $electrical_misses pins over their slew or capacitance limit"

# REPAIR
# First only the ECO's own cells may change, and the 1.0 cells are
# dont_touch. Where setup still misses, the 1.0 cells may change threshold,
# which keeps their footprint and their place, and then the 1.0 cells on
# the missing paths may change size too, registers, blocks and the clock
# tree aside. Hold is repaired after setup, as in the released ECO, and
# only where it still misses then. For the legalization every 1.0 cell of
# unchanged width is FIXED, so that only new and resized cells move; all
# get their own settings back after.
proc failing_cells {margin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} { dict set names [get_name $cell] 1 }
    }
  }
  return [dict keys $names]
}

set eco [expr {$setup_misses || $hold_misses || $electrical_misses}]
set created 0
set resized 0
if {$eco} {
  remove_fillers
  set before {}
  set held {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[dict exists $new_cells [$inst getName]]} continue
    lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus] [$inst getMaster]]
    $inst setDoNotTouch 1
  }
  global_route -start_incremental
  if {$electrical_misses} {
    repair_design
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[misses max $setup_margin]} {
    foreach entry $held {
      if {![lindex $entry 1]} { [lindex $entry 0] setDoNotTouch 0 }
    }
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
    foreach entry $held { [lindex $entry 0] setDoNotTouch 1 }
  }
  if {[misses max $setup_margin]} {
    set freed {}
    foreach name [failing_cells $setup_margin] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $new_cells $name]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(S?DFF|SDF|ICG|TAP)} [$master getName]] || [string match clkbuf* $name]} continue
      lappend freed $inst
    }
    foreach entry $held {
      lassign $entry inst dont_touch
      if {!$dont_touch && [lsearch -exact $freed $inst] >= 0} { $inst setDoNotTouch 0 }
    }
    utl::info FLW 994 "eco timing, mode $mode: [llength $freed] 1.0 cells on the missing paths may change size"
    repair_timing -setup -setup_margin $setup_margin
    foreach inst $freed { $inst setDoNotTouch 1 }
  }
  if {[misses min $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin
  }
  foreach entry $held {
    lassign $entry inst dont_touch status master
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      incr resized
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst dont_touch status
    $inst setDoNotTouch $dont_touch
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(LAYOUT_REPORTS)/eco_${mode}_drc.rpt -or_seed 1 -verbose 1
  filler_placement $::env(LAYOUT_FILL_CELLS)
  global_connect
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match FILLER* [$inst getName]]} {
      dict set new_cells [$inst getName] 1
      incr created
    }
  }
}
utl::info FLW 992 "eco timing, mode $mode: $created cells added, $resized 1.0 cells resized to another width"
set file [open [file rootname $::env(LAYOUT_OUT)].cells w]
foreach name [dict keys $new_cells] { puts $file $name }
close $file

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)

if {$eco} {
  extract_parasitics -for_timing -ext_model_file $rules
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  flat_hold_inputs
  utl::info FLW 993 [format "eco timing, mode %s: %d setup and %d hold endpoints under the margins, %d pins over\
    their limits after it" $mode [misses max $setup_margin] [misses min $hold_margin] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
report_stage_timing eco_${mode}_after $::env(LAYOUT_REPORTS)/eco_$mode.after.timing
