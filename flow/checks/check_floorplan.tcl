source flow/checks/check_common.tcl

# OUTLINE AND UTILIZATION
# The core holds the synthesized cells and macros at LANE_UTILIZATION
# percent within 1 point, unless LANE_DIE_SIZE sets the die by hand.
set width [um [$die dx]]
set height [um [$die dy]]
if {$width <= $height} {
  fail "outline: die is $width x $height um, long side not east-west"
}
lassign [netlist_counts $::env(CHECK_NETLIST)] synth_area synth_cells synth_slvt
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_size [setting LANE_DIE_SIZE]
if {[llength $die_size] == 2} {
  lassign $die_size want_width want_height
  if {abs($width - $want_width) > 0.001 || abs($height - $want_height) > 0.001} {
    fail "outline: die $width x $height um, frozen at $die_size"
  } else {
    pass "outline: die $width x $height um as frozen"
  }
  check_frozen_pins [setting LANE_PIN_RECORD]
}
set utilization [expr {100.0 * $synth_area / $core_area}]
set want [setting LANE_UTILIZATION]
set tolerance 1
if {abs($utilization - $want) > $tolerance} {
  fail [format "outline: synthesized cells and macros fill %.1f %% of the core, LANE_UTILIZATION is %s +/- %s %%" \
    $utilization $want $tolerance]
} else {
  pass [format "outline %.1f x %.1f um, synthesized utilization %.1f %% (%s +/- %s %%)" $width $height $utilization $want $tolerance]
}
set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
if {abs($aspect - [setting LANE_ASPECT]) > 0.02} {
  fail [format "outline: core aspect %.3f, LANE_ASPECT is %s" $aspect [setting LANE_ASPECT]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
if {$placed_utilization > [setting LANE_MAX_PLACED_UTILIZATION]} {
  fail [format "utilization: placed design fills %.1f %% of the core, over %s" $placed_utilization [setting LANE_MAX_PLACED_UTILIZATION]]
} else {
  pass [format "placed utilization %.1f %%" $placed_utilization]
}

# STAGING MACROS
# Both mirrored about the y axis so that their pins face east, the north one
# against the west edge of the core, the south one LANE_MACRO_STAGGER um east
# of it, and no north-south cut with less than LANE_OPEN_SPAN um open.
set halo [expr {round([setting LANE_MACRO_HALO] * $dbu)}]
set stagger [expr {round([setting LANE_MACRO_STAGGER] * $dbu)}]
set macros {}
set north NULL
set south NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[string match *stage_north* [$inst getName]]} { set north $inst }
  if {[string match *stage_south* [$inst getName]]} { set south $inst }
}
if {[llength $macros] != 2 || $north eq "NULL" || $south eq "NULL"} {
  fail "macros: expected u_stage_north and u_stage_south, found [lmap inst $macros { $inst getName }]"
} else {
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ne "MY"} {
      fail "macros: $name is [$inst getOrient], not MY"
    }
    if {![pins_face $inst east]} {
      fail "macros: $name has signal pins facing west"
    }
  }
  set north_box [$north getBBox]
  set south_box [$south getBBox]
  if {[$north_box xMin] - [$core xMin] > $halo + round(0.1 * $dbu)} {
    fail "macros: north macro [um [$north_box xMin]] um from the west edge"
  }
  if {[$north_box yMin] < [$south_box yMax]} {
    fail "macros: north macro is not above the south one"
  }
  if {[$south_box xMin] < [$north_box xMax] + $stagger} {
    fail [format "macros: south macro starts %.2f um east of the north one, under %s" \
      [um [expr {[$south_box xMin] - [$north_box xMax]}]] [setting LANE_MACRO_STAGGER]]
  }
  set open_least [um [$core dy]]
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x [expr {round(0.5 * $dbu)}]} {
    set open [$core dy]
    foreach inst $macros {
      set box [$inst getBBox]
      if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo} {
        set open [expr {$open - [$box getDY] - 2 * $halo}]
      }
    }
    set open_least [expr {min($open_least, [um $open])}]
  }
  if {$open_least < [setting LANE_OPEN_SPAN]} {
    fail [format "macros: a north-south cut keeps only %.1f um open" $open_least]
  } else {
    pass [format "macros mirrored, staggered, every north-south cut keeps %.1f um open" $open_least]
  }

  # Keep-outs: no standard cell in a macro's halo.
  set intruders 0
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
}

# PINS
set west_patterns {job_* scan_in* scan_en rst_n clk}
set east_patterns {res_* scan_out*}
set north_bottom [expr {$north eq "NULL" ? [$die yMax] : [[$north getBBox] yMin]}]
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach pattern $west_patterns { if {[string match $pattern $name]} { set side west } }
  foreach pattern $east_patterns { if {[string match $pattern $name]} { set side east } }
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
  if {$side eq "west" && ([$box xMin] != [$die xMin] || [$box yMax] > $north_bottom)} {
    lappend misplaced $name
  } elseif {$side eq "east" && [$box xMax] != [$die xMax]} {
    lappend misplaced $name
  } elseif {$side eq ""} {
    lappend misplaced $name
  }
}
if {[llength $misplaced]} {
  fail "pins: [llength $misplaced] pins off their edge or span, first [lrange $misplaced 0 7]"
} else {
  pass "pins on their edges, west pins below the north macro"
}

# ENGINE REGIONS
set engines {}
foreach inst [$block getInsts] {
  if {[regexp [setting LANE_ENGINE_REGEX] [$inst getName] -> engine]} {
    dict set engines $engine 1
  }
}
set regions [$block getRegions]
if {[llength $regions] != [dict size $engines] || [dict size $engines] > 4} {
  fail "regions: [llength $regions] engine regions for [dict size $engines] engines"
} else {
  foreach region $regions {
    set boxes [$region getBoundaries]
    set outside 0
    set members 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set box [$inst getBBox]
        set inside 0
        foreach bound $boxes {
          if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax] && [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
            set inside 1
          }
        }
        if {!$inside} { incr outside }
      }
    }
    if {!$members || $outside} {
      fail "regions: [$region getName] has $members cells, $outside outside it"
    }
  }
  pass "[llength $regions] engine regions hold their engines"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops to
# scan_out[i], and every flop is on exactly one chain.
set chains [setting SCAN_CHAINS]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "scan: [llength $plain_flops] flops without scan, first [lrange $plain_flops 0 4]"
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    fail "scan: no scan_in\[$chain\] or scan_out\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  set inverted_links 0
  while {1} {
    lassign [next_on_chain $net [$out getNet]] kind inst inverted
    if {$inverted} {
      incr inverted_links
    }
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} break
    if {[dict get $scan_flops [$inst getName]]} {
      fail "scan: [$inst getName] is on a chain twice"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "scan: chain $chain does not reach scan_out\[$chain\]"
  }
  if {$inverted_links} {
    fail "scan: chain $chain has $inverted_links links through an odd number of inverters"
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
  fail "scan: [llength $unchained] flops on no chain, first [lrange $unchained 0 4]"
} else {
  pass "scan: $chains chains of $lengths, every flop on one"
}

# LAYERS
set max_layer [setting MAX_ROUTING_LAYER]
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
if {$max_layer ne "M5"} {
  fail "layers: MAX_ROUTING_LAYER is $max_layer, signals stop at M5"
}
foreach layer [dict keys $pin_layers] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $max_level} {
    fail "layers: a pin on $layer"
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        set supply_top [$layer getRoutingLevel]
      }
    }
  }
}
if {$supply_top != 5} {
  fail "layers: the supply reaches routing level $supply_top, not M5"
} else {
  pass "layers: signals and pins up to $max_layer, supply up to M5"
}

# THRESHOLDS
lassign [placed_counts] placed_cells placed_slvt
set limit [setting LANE_SLVT_SHARE]
foreach {what count total} [list synthesized $synth_slvt $synth_cells placed $placed_slvt $placed_cells] {
  set share [expr {$total ? 100.0 * $count / $total : 0}]
  if {!$total || $share > $limit} {
    fail [format "thresholds: %s SLVT share %.1f %% of %d cells, limit %s %%" $what $share $total $limit]
  } else {
    pass [format "thresholds: %s SLVT share %.1f %% of %d cells" $what $share $total]
  }
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
