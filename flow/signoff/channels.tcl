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

set limit [setting TOP_MAX_CHANNEL]
set lanes {}
set caches {}
foreach inst [$block getInsts] {
  switch -exact [[$inst getMaster] getName] {
    tiller_lane { lappend lanes $inst }
    fakeram7_256x256 { lappend caches $inst }
  }
}
proc by_south {a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}
set lanes [lsort -command by_south $lanes]
set widths {}

# LANE COLUMN
# Channels between neighbours, south to north, from one outline to the next.
if {[llength $lanes] != 4} {
  fail "channels: [llength $lanes] lanes in $::env(CHECK_DEF), not 4"
} elseif {[llength [lsort -unique [lmap inst $lanes { [$inst getBBox] xMin }]]] != 1} {
  fail "channels: the lanes are not in one column ([lmap inst $lanes { um [[$inst getBBox] xMin] }] um)"
} else {
  for {set index 0} {$index < 3} {incr index} {
    set south [lindex $lanes $index]
    set north [lindex $lanes $index+1]
    set gap [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    lappend widths $gap
    set line [format "channel %s to %s: %.2f um" [$south getName] [$north getName] $gap]
    if {$gap > $limit} {
      fail "$line, over $limit"
    } elseif {$gap < 0} {
      fail "$line, the lanes overlap"
    } else {
      note $line
    }
  }
}

# LANE COLUMN TO NODE CACHE
if {[llength $caches] != 4} {
  fail "channels: [llength $caches] node-cache macros, not 4"
} elseif {[llength [lsort -unique [lmap inst $caches { [$inst getBBox] xMin }]]] != 1} {
  fail "channels: the node cache is not in one column"
} elseif {[llength $lanes]} {
  set lane_east [tcl::mathfunc::max {*}[lmap inst $lanes { [$inst getBBox] xMax }]]
  set gap [um [expr {[[[lindex $caches 0] getBBox] xMin] - $lane_east}]]
  lappend widths $gap
  set line [format "channel lane column to node cache: %.2f um" $gap]
  if {$gap > $limit} {
    fail "$line, over $limit"
  } elseif {$gap < 0} {
    fail "$line, the columns overlap"
  } else {
    note $line
  }
}

if {$failures || [llength $widths] != 4} {
  note "FAIL channels: $failures failures, [llength $widths] of 4 channels measured, limit $limit um"
} else {
  note [format "PASS channels: %.2f to %.2f um, limit %s um" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $limit]
}
close $report
