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
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
