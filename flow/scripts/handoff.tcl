# HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
# One session a mode: the first also writes the netlist and the SPEF. The
# kit has one set of extraction rules, so one SPEF serves every corner.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)

if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne ""} {
  write_verilog $::env(HANDOFF_NETLIST)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF)
}
