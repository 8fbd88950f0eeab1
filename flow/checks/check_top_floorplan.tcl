source flow/checks/check_common.tcl

set halo [expr {round([setting TOP_MACRO_HALO] * $dbu)}]
set lanes {}
set caches {}
set east_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  switch -glob [[$inst getMaster] getName] {
    tiller_lane { lappend lanes $inst }
    fakeram7_256x256 { lappend caches $inst }
    default { lappend east_macros $inst }
  }
}

# LANE COLUMN
# Four lanes in R0 at one x, u_lane0 to the south, with channels of at most
# TOP_MAX_CHANNEL um that hold no cells.
set lanes [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $lanes]
if {[llength $lanes] != 4} {
  fail "lanes: [llength $lanes] lane blocks, not 4"
} else {
  set names [lmap inst $lanes { $inst getName }]
  if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    fail "lanes: south to north they are $names"
  }
  set xs [lsort -unique [lmap inst $lanes { [$inst getBBox] xMin }]]
  if {[llength $xs] != 1} {
    fail "lanes: not in one column ([lmap x $xs { um $x }])"
  }
  set widest 0.0
  for {set index 0} {$index < 3} {incr index} {
    set gap [um [expr {[[[lindex $lanes $index+1] getBBox] yMin] - [[[lindex $lanes $index] getBBox] yMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  if {$widest > [setting TOP_MAX_CHANNEL]} {
    fail [format "lanes: a channel of %.2f um, more than %s" $widest [setting TOP_MAX_CHANNEL]]
  }
  foreach inst $lanes {
    if {[$inst getOrient] ne "R0"} {
      fail "lanes: [$inst getName] is [$inst getOrient]"
    }
  }
  set lane_west [[[lindex $lanes 0] getBBox] xMin]
  set lane_east [[[lindex $lanes 0] getBBox] xMax]
  set in_channels 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $lane_west || [$box xMin] >= $lane_east} continue
    for {set index 0} {$index < 3} {incr index} {
      set low [[[lindex $lanes $index] getBBox] yMax]
      set high [[[lindex $lanes $index+1] getBBox] yMin]
      if {[$box yMax] > $low && [$box yMin] < $high} {
        incr in_channels
      }
    }
  }
  if {$in_channels} {
    fail "lanes: $in_channels cells in the channels"
  } else {
    pass [format "lanes in one column, channels up to %.2f um and empty" $widest]
  }
}

# WEST REGION
# Ingress and dispatcher lie west of the lane column.
set west_found 0
foreach region [$block getRegions] {
  if {[$region getName] ne "west_region"} continue
  set west_found 1
  foreach bound [$region getBoundaries] {
    if {[info exists lane_west] && [$bound xMax] > $lane_west} {
      fail "west region: reaches [um [$bound xMax]] um, east of the lanes at [um $lane_west] um"
    }
  }
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      if {[info exists lane_west] && [[$inst getBBox] xMax] > $lane_west} {
        incr outside
      }
    }
  }
  if {!$members || $outside} {
    fail "west region: $members cells, $outside east of the lane column"
  } else {
    pass "west region holds $members ingress and dispatcher cells"
  }
}
if {!$west_found} {
  fail "west region: missing"
}

# NODE CACHE AND EAST MACROS
# Pins face west. The node cache stands in one column east of the lanes, the
# tag array and the FIFO at the east edge.
set before [llength $failures]
if {[llength $caches] != 4} {
  fail "node cache: [llength $caches] macros, not 4"
} elseif {[info exists lane_east]} {
  set xs [lsort -unique [lmap inst $caches { [$inst getBBox] xMin }]]
  if {[llength $xs] != 1 || [lindex $xs 0] <= $lane_east} {
    fail "node cache: not one column east of the lanes"
  }
}
foreach inst [concat $caches $east_macros] {
  if {![pins_face $inst west]} {
    fail "macros: [$inst getName] has signal pins facing east"
  }
}
foreach inst $east_macros {
  if {[$core xMax] - [[$inst getBBox] xMax] > $halo + round(0.1 * $dbu)} {
    fail "macros: [$inst getName] is not at the east edge"
  }
}
set cache_east [tcl::mathfunc::max 0 {*}[lmap inst $caches { [$inst getBBox] xMax }]]
foreach inst $east_macros {
  if {[[$inst getBBox] xMin] <= $cache_east} {
    fail "macros: [$inst getName] is not east of the node cache"
  }
}
if {[llength $failures] == $before} {
  pass "node cache in one column, tag array and FIFO at the east edge, pins facing west"
}

# KEEP-OUTS
set intruders 0
set macros [concat $lanes $caches $east_macros]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo + 1 && [$box xMin] < [$mbox xMax] + $halo - 1 &&
        [$box yMax] > [$mbox yMin] - $halo + 1 && [$box yMin] < [$mbox yMax] + $halo - 1} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "keep-outs: $intruders cells inside a macro halo"
} else {
  pass "keep-outs clear"
}

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach pattern {clk rst_n s_axis_* scan_in* scan_en} { if {[string match $pattern $name]} { set side west } }
  foreach pattern {cclk crst_n m_axis_* scan_out*} { if {[string match $pattern $name]} { set side east } }
  set box [$bterm getBBox]
  if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax]) || $side eq ""} {
    lappend misplaced $name
  }
}
if {[llength $misplaced]} {
  fail "pins: [llength $misplaced] pins off their edge, first [lrange $misplaced 0 7]"
} else {
  pass "pins on their edges"
}

# SCAN CHAINS
# Chain i runs from scan_in[i] to u_lane0, from each lane's scan_out[i] to
# the next lane's scan_in[i], and from u_lane3 through the top's flops to
# scan_out[i]. Every flop of the top is on one chain.
proc reaches_pin {net inst pin} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    fail "scan: [$inst getName] has no scan"
  }
}
set lengths {}
set lane_by_name {}
foreach inst $lanes {
  dict set lane_by_name [$inst getName] $inst
}
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [dict size $lane_by_name] != 4} {
    fail "scan: chain $chain has no ports or lanes"
    continue
  }
  if {![reaches_pin [$port getNet] [dict get $lane_by_name u_lane0] "scan_in\[$chain\]"]} {
    fail "scan: chain $chain does not reach u_lane0 from scan_in\[$chain\]"
  }
  for {set lane 0} {$lane < 3} {incr lane} {
    set from [[dict get $lane_by_name u_lane$lane] findITerm "scan_out\[$chain\]"]
    if {![reaches_pin [$from getNet] [dict get $lane_by_name u_lane[expr {$lane + 1}]] "scan_in\[$chain\]"]} {
      fail "scan: chain $chain does not pass from u_lane$lane to u_lane[expr {$lane + 1}]"
    }
  }
  set net [[[dict get $lane_by_name u_lane3] findITerm "scan_out\[$chain\]"] getNet]
  set out_net [$out getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_on_chain $net $out_net] kind inst inverted
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$kind ne "flop" || [dict get $scan_flops [$inst getName]]} break
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "scan: chain $chain does not reach scan_out\[$chain\] from u_lane3"
  }
  lappend lengths $length
}
set unchained {}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  fail "scan: [llength $unchained] top flops on no chain, first [lrange $unchained 0 4]"
} else {
  pass "scan: [setting SCAN_CHAINS] chains through the four lanes, then $lengths top flops"
}

# LAYERS
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne "M7"} {
  fail "layers: MAX_ROUTING_LAYER is $max_layer, signals stop at M7"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set supply_layers [[$shape getTechLayer] getName] 1
    }
  }
}
if {[lsort [dict keys $supply_layers]] ne {M8 M9}} {
  fail "layers: supply pins on [dict keys $supply_layers], not M8 and M9"
} else {
  pass "layers: signals up to $max_layer, supply pins on M8 and M9"
}

# THRESHOLDS AND UTILIZATION
lassign [netlist_counts $::env(CHECK_NETLIST)] synth_area synth_cells synth_slvt
lassign [placed_counts] placed_cells placed_slvt
set limit [setting TOP_SLVT_SHARE]
foreach {what count total} [list synthesized $synth_slvt $synth_cells placed $placed_slvt $placed_cells] {
  set share [expr {$total ? 100.0 * $count / $total : 0}]
  if {!$total || $share > $limit} {
    fail [format "thresholds: %s SLVT share %.1f %% of %d cells, limit %s %%" $what $share $total $limit]
  } else {
    pass [format "thresholds: %s SLVT share %.1f %% of %d cells" $what $share $total]
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
pass [format "die %.1f x %.1f um, placed utilization %.1f %%" [um [$die dx]] [um [$die dy]] [expr {100.0 * $placed_area / $core_area}]]

# FROZEN OUTLINE AND PINS
lassign [setting TOP_DIE_SIZE] want_width want_height
if {abs([um [$die dx]] - $want_width) > 0.001 || abs([um [$die dy]] - $want_height) > 0.001} {
  fail "outline: die [um [$die dx]] x [um [$die dy]] um, frozen at [setting TOP_DIE_SIZE]"
} else {
  pass "outline: die as frozen"
}
check_frozen_pins [setting TOP_PIN_RECORD]

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
