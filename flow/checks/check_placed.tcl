set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# An error while reading the constraints fails, and so does a warning that
# a name matched nothing or that a command was left with an empty list,
# since that leaves an exception or a budget without its object. Other
# warnings (the timer's notes on the lane models) are only listed.
set notes {}
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[string match {*ERROR*} $line] || ([string match {*WARNING*} $line] &&
      [regexp -nocase {not found|nothing|empty|no valid|unknown|ignored} $line])} {
    fail "constraints: $line"
  } elseif {[string match {*WARNING*} $line]} {
    lappend notes "constraints: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} {
  fail "constraints: check_setup reports gaps (see above)"
}

# TIMING
# Slow corner, placement parasitics, ideal clocks, with the constraints'
# derates and uncertainty.
set timing [open $::env(CHECK_TIMING) w]
foreach delay {max min} {
  set worst {}
  set total {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {![dict exists $total $clock]} {
      dict set total $clock 0.0
    }
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  dict for {clock slack} $worst {
    puts $timing [format "%s clock %s worst_slack_ps %.1f tns_ps %.1f" \
      [expr {$delay eq "max" ? "setup" : "hold"}] $clock $slack [dict get $total $clock]]
  }
}
close $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(CHECK_PATHS)

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "placement: $unplaced instances not placed"
}

# MACROS
# Inside the core, on the manufacturing grid, fixed, and clear of each other.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply: [$net getName]: $message"
    }
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "placed design check of [$block getName]: [llength $failures] failures"
foreach failure $failures {
  puts $report $failure
}
foreach note $notes {
  puts $report "note: $note"
}
close $report
if {[llength $failures]} {
  utl::error FLW 930 "placed design check: [llength $failures] failures"
}
puts "placed design check: passed"
