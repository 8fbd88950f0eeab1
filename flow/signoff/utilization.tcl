source flow/checks/check_common.tcl

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc note {line} {
  global report
  puts $report $line
  puts $line
}
proc fail {text} {
  global failures
  incr failures
  note "FAIL $text"
}

# CORE AND MACROS
# The macros' halos are clipped to the core.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set halo [expr {round([setting LANE_MACRO_HALO] * $dbu)}]
set macro_area 0.0
set halo_area 0.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
  set width [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
  set height [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
  set halo_area [expr {$halo_area + [um $width] * [um $height]}]
}
if {!$macros} {
  fail "utilization: no macros in $::env(CHECK_DEF)"
}
set free_area [expr {$core_area - $halo_area}]
note [format "core %.1f x %.1f um = %.1f um2, %d macros %.1f um2, with %.1f um halos %.1f um2" \
  [um [$core dx]] [um [$core dy]] $core_area $macros $macro_area [setting LANE_MACRO_HALO] $halo_area]

# SYNTHESIZED NETLIST
# Every instance must have a master among the LEFs that were read.
set cell_area 0.0
set cells 0
set netlist_macro_area 0.0
set unknown {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} continue
  if {$cell eq "module"} continue
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    lappend unknown $cell
  } elseif {[$master isBlock]} {
    set netlist_macro_area [expr {$netlist_macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}
close $netlist
if {[llength $unknown]} {
  fail "utilization: [llength $unknown] instances of unknown cells in $::env(CHECK_NETLIST), first [lrange $unknown 0 4]"
}
if {!$cells} {
  fail "utilization: no cells read from $::env(CHECK_NETLIST)"
}

# FINAL LAYOUT
# As at placement: every cell but filler and decaps, taps included.
set placed_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set placed_area [expr {$placed_area + [master_area $master]}]
  incr placed
}

# FIGURES
# The bar is on the flow's own measure, cells and macros over the whole
# core, which LANE_UTILIZATION sets. Cells over the core less the macros
# and their halos is only reported.
set synthesized [expr {100.0 * ($cell_area + $netlist_macro_area) / $core_area}]
set synthesized_free [expr {100.0 * $cell_area / $free_area}]
set final [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
set final_free [expr {100.0 * $placed_area / $free_area}]
note [format "synthesized %d cells %.1f um2, macros %.1f um2: %.1f %% of the core, cells %.1f %% of the core less macros and halos" \
  $cells $cell_area $netlist_macro_area $synthesized $synthesized_free]
note [format "final layout %d cells %.1f um2: %.1f %% of the core, cells %.1f %% of the core less macros and halos" \
  $placed $placed_area $final $final_free]

set target [setting LANE_UTILIZATION]
set tolerance $::env(CHECK_TOLERANCE)
set line [format "utilization: synthesized %.1f %% (bar %s +/- %s %%), final layout %.1f %% (reported)" \
  $synthesized $target $tolerance $final]
if {abs($synthesized - $target) > $tolerance} {
  fail $line
} elseif {$failures} {
  note "FAIL $line, with $failures failures above"
} else {
  note "PASS $line"
}
close $report
