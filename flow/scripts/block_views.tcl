# BLOCK VIEWS
# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output. With tiller_view set the constraints
# leave out the driving cell, which the model would add to every arc.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::tiller_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The model would count any source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

# CLOCK ARRIVAL AT THE REGISTERS
# The view gives only the earliest and the latest register behind each clock
# pin (min and max_clock_tree_path). The top balances its own registers
# against the mean, so the late arrival of the rising edge at every register
# is summed up here, memories left out, and the mean of the early arrival
# after it, which the top's flat hold repair reads (flat_hold.tcl).
if {[info exists ::env(VIEW_LATENCY)] && $::env(VIEW_LATENCY) ne ""} {
  set latency [open $::env(VIEW_LATENCY) w]
  foreach clock [all_clocks] {
    set values {}
    set early_sum 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set value [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $value] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend values $value
      set early_sum [expr {$early_sum + $early}]
    }
    if {![llength $values]} continue
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    puts $latency [format "%s %s %s min %.1f mean %.1f max %.1f registers %d early mean %.1f" $::env(VIEW_NAME) $corner \
      [get_name $clock] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] [llength $values] \
      [expr {$early_sum / [llength $values]}]]
  }
  close $latency
}
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
