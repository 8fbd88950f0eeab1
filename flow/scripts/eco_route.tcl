read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(LAYOUT_SIGNAL_LAYERS) -clock $::env(LAYOUT_CLOCK_LAYERS)

set touched {}
set file [open [file rootname $::env(LAYOUT_IN)].nets]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend touched $net }
}
close $file

# INCREMENTAL GLOBAL ROUTE
# The edits were made in the sessions before, so the global router hears
# of them here: each touched net loses its wires and has its pins joined
# again inside the incremental session.
global_route -start_incremental
set wired 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $::env(LAYOUT_REPORTS)/eco_route_congestion.rpt
utl::info FLW 990 "eco route: [llength $touched] nets routed again, $wired of them had wires"

# DETAILED ROUTE
# The seed is fixed, so that a run repeats with the same thread count. The
# touched nets go first where LAYOUT_FIRST_NETS_OPTION names the router's
# option for it.
set first {}
if {[info exists ::env(LAYOUT_FIRST_NETS_OPTION)] && $::env(LAYOUT_FIRST_NETS_OPTION) ne ""} {
  set first [list $::env(LAYOUT_FIRST_NETS_OPTION) [lmap net $touched { $net getName }]]
}
detailed_route -output_drc $::env(LAYOUT_REPORTS)/eco_route_drc.rpt -or_seed 1 -verbose 1 {*}$first
check_antennas -report_file $::env(LAYOUT_REPORTS)/eco_route_antennas.rpt

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
file copy -force [file rootname $::env(LAYOUT_IN)].nets [file rootname $::env(LAYOUT_OUT)].nets
