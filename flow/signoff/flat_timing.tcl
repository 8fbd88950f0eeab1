set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set prefix $::env(CHECK_OUT)/$mode.$corner
set lanes $::env(CHECK_LANES)
set platform $::env(PLATFORM_DIR)
set failures 0
set report [open $prefix.timing w]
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

proc level_of_cell {name} {
  foreach lane $::env(CHECK_LANES) {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

# LIBRARIES
# Only one corner is loaded, because clock latencies mix when several are.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
# The lanes stay modules in the link, because read_spef -path needs their
# ports to join each lane's nets to the top's.
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier tiller_top
source $platform/setRC.tcl
proc read_parasitics {} {
  global lanes
  read_spef $::env(CHECK_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(CHECK_LANE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the mean clock arrival, so the constraints
# are read on the annotated tree. A load set after a SPEF is timed wrongly
# until the SPEF is read again, hence the second read.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
set_propagated_clock [all_clocks]
read_parasitics

note "flat timing, mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances"
note "top $::env(CHECK_TOP_NETLIST) with $::env(CHECK_TOP_SPEF)"
note "lanes $lanes: $::env(CHECK_LANE_NETLIST) with $::env(CHECK_LANE_SPEF)"
note "constraints $::env(CHECK_SDC)"

# A warning while reading the constraints can leave an exception or a
# budget without its object, so it fails.
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}

# ANNOTATION
# A driver without parasitics is allowed only where its pin has no load
# (unused half-adder outputs, for example).
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set listing [open $prefix.annotation.rpt]
set unannotated 0
set loaded {}
set counted 0
while {[gets $listing line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    incr counted
    if {$partly ne "" && $count > 0} {
      fail "annotation: $count partially annotated drivers"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "annotation: cannot find '$name' from the annotation report"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
close $listing
if {$counted < 2} {
  fail "annotation: report not understood ($prefix.annotation.rpt)"
}
if {[llength $loaded]} {
  fail "annotation: [llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
} else {
  note "annotation: every loaded driver annotated ($unannotated drivers without a load)"
}

# SLACK OF EACH PATH GROUP
# Judged are the paths that start or end in a lane, which the top's own
# sign-off sees only through the lanes' timing views. The top's other paths
# are the same there, except that its port budgets count from the mean
# clock arrival at the top's own registers, whereas here the lanes' 26,852
# registers would pull that mean to theirs. Their worst slack is given
# without a verdict.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set lane_registers {}
foreach register [all_registers] {
  if {[level_of_cell [get_full_name $register]] ne "top"} {
    lappend lane_registers $register
  }
}
if {![llength $lane_registers]} {
  fail "no registers found inside the lanes"
}
proc lane_paths {delay} {
  global lane_registers
  concat [find_timing_paths -path_delay $delay -from $lane_registers -group_path_count 1 -endpoint_path_count 1] \
    [find_timing_paths -path_delay $delay -to $lane_registers -group_path_count 1 -endpoint_path_count 1]
}
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    note [format "%-5s %-13s %+8.1f ps  all paths, not judged here: %s -> %s" $check [$path path_group_name] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set worst_of {}
foreach {check delay} {setup max hold min} {
  set worst {}
  foreach path [lane_paths $delay] {
    set group [$path path_group_name]
    if {![dict exists $worst $group] || [get_property $path slack] < [get_property [dict get $worst $group] slack]} {
      dict set worst $group $path
    }
  }
  foreach group $groups {
    if {![dict exists $worst $group]} {
      if {$group eq "clk"} {
        fail "$check $group: no paths through the lanes"
      } else {
        note [format "%-5s %-13s no paths through the lanes" $check $group]
      }
      continue
    }
    set path [dict get $worst $group]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$check $group: slack '$slack' is not a number"
      continue
    }
    set line [format "%-5s %-13s %+8.1f ps  %s -> %s" $check $group $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      fail $line
    } else {
      note $line
    }
    if {![dict exists $worst_of $check] || $slack < [lindex [dict get $worst_of $check] 0]} {
      dict set worst_of $check [list $slack $group]
    }
  }
}
# PORT BUDGETS
# The budgets of the top's ports count here from the mean clock arrival over
# all levels, which the lanes' registers dominate, so they must hold against
# that mean as well as against the top's own.
set port_ends [list inputs [all_inputs -no_clocks] outputs [all_outputs]]
foreach {check delay} {setup max hold min} {
  foreach {side ports} $port_ends {
    if {$side eq "inputs"} {
      set paths [find_timing_paths -path_delay $delay -from $ports -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -to $ports -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      fail "$check ports $side: no timed paths"
      continue
    }
    set slack [get_property $worst slack]
    set line [format "%-5s %-13s %+8.1f ps  %s -> %s" $check "port $side" $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {![string is double -strict $slack] || $slack < 0} {
      fail $line
    } else {
      note $line
    }
  }
}

foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $prefix.$check.rpt
}

# CLOCK ARRIVAL AT THE REGISTERS
# Late arrival of the rising edge at each clock pin. The memories are kept
# apart from the registers.
set clock_report [open $prefix.clock w]
set clock_failures 0
proc clock_note {line} {
  global clock_report
  puts $clock_report $line
  puts $line
}
proc clock_fail {text} {
  global clock_failures
  incr clock_failures
  clock_note "FAIL $text"
}
proc level_of {name} {
  global lanes
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}
set period_limit $::env(CHECK_SKEW_LIMIT)
clock_note "clock arrival, mode $mode, corner $corner (late rising edge, ps)"
set arrival {}
set clock_pin {}
set clock_mean {}
foreach clock {clk cclk} {
  set values {}
  set memories 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      clock_fail "$clock: no arrival at $name"
      continue
    }
    dict set arrival $name $value
    dict set clock_pin [get_full_name $inst] $name
    if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
      incr memories
      continue
    }
    dict lappend values [level_of $name] $value
  }
  foreach level [concat top $lanes] {
    if {![dict exists $values $level]} {
      if {$clock eq "clk"} {
        clock_fail "$clock $level: no registers"
      } else {
        clock_note [format "%-5s %-8s no registers" $clock $level]
      }
      continue
    }
    set list [dict get $values $level]
    set sum 0.0
    foreach value $list {
      set sum [expr {$sum + $value}]
    }
    clock_note [format "%-5s %-8s %6d registers  insertion min %6.1f  mean %6.1f  max %6.1f" $clock $level \
      [llength $list] [tcl::mathfunc::min {*}$list] [expr {$sum / [llength $list]}] [tcl::mathfunc::max {*}$list]]
  }
  clock_note [format "%-5s %d memory clock pins left out" $clock $memories]
  set all {}
  dict for {level list} $values {
    set all [concat $all $list]
  }
  if {[llength $all]} {
    dict set clock_mean $clock [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    clock_note [format "%-5s mean insertion over all levels %.1f ps" $clock [dict get $clock_mean $clock]]
  }
}

# SKEW ON THE LANE PORTS
# For every job_ and res_ port of a lane, the registers that launch into it
# and those that capture from it. Each one's arrival is held to the mean
# arrival of clk over all levels, as the sign-off command holds port
# registers at one level. The worst launch-to-capture difference is given
# too.
if {![dict exists $clock_mean clk]} {
  clock_fail "clk: no mean arrival"
  dict set clock_mean clk 0.0
}
set mean [dict get $clock_mean clk]
set worst_skew 0.0
foreach lane $lanes {
  foreach bus {job res} {
    set pairs 0
    set stray {}
    set worst {0.0 "" ""}
    set worst_offset {0.0 ""}
    foreach port [get_pins $lane/${bus}_*] {
      set launches {}
      foreach start [get_fanin -to $port -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[dict exists $arrival $name]} {
          lappend launches $name
        } else {
          lappend stray $name
        }
      }
      set captures {}
      foreach end [get_fanout -from $port -endpoints_only -flat] {
        set inst [get_full_name [get_cells -of_objects $end]]
        if {[dict exists $clock_pin $inst]} {
          lappend captures [dict get $clock_pin $inst]
        } else {
          lappend stray [get_full_name $end]
        }
      }
      foreach register [concat $launches $captures] {
        set offset [expr {[dict get $arrival $register] - $mean}]
        if {abs($offset) > abs([lindex $worst_offset 0])} {
          set worst_offset [list $offset $register]
        }
      }
      foreach launch $launches {
        foreach capture $captures {
          incr pairs
          set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
          if {abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew $launch $capture]
          }
        }
      }
    }
    lassign $worst skew launch capture
    lassign $worst_offset offset register
    set line [format "port skew %s %s: %d register pairs, worst offset from the mean %+.1f ps (%s), worst pair %+.1f ps (%s -> %s)" \
      $lane $bus $pairs $offset $register $skew $launch $capture]
    if {[llength $stray]} {
      clock_fail "port skew $lane $bus: [llength $stray] path ends not at a register, first [lrange $stray 0 2]"
    } elseif {!$pairs} {
      clock_fail "port skew $lane $bus: no register pairs"
    } elseif {abs($offset) > $period_limit} {
      clock_fail "$line, limit $period_limit ps"
    } else {
      clock_note $line
    }
    set worst_skew [expr {max($worst_skew, abs($offset))}]
  }
}
if {$clock_failures} {
  clock_note [format "FAIL clock tree %s %s: %d failures, worst port register offset from the mean %.1f ps, limit %s ps" \
    $mode $corner $clock_failures $worst_skew $period_limit]
} else {
  clock_note [format "PASS clock tree %s %s: worst port register offset from the mean %.1f ps, limit %s ps" \
    $mode $corner $worst_skew $period_limit]
}
close $clock_report

# VERDICT
if {[dict size $worst_of] != 2} {
  fail "flat timing $mode $corner: no setup or no hold slack found"
} elseif {$failures} {
  note [format "FAIL flat timing %s %s: %d failures, worst setup %+.1f ps (%s), worst hold %+.1f ps (%s)" \
    $mode $corner $failures {*}[dict get $worst_of setup] {*}[dict get $worst_of hold]]
} else {
  note [format "PASS flat timing %s %s: worst setup %+.1f ps (%s), worst hold %+.1f ps (%s)" \
    $mode $corner {*}[dict get $worst_of setup] {*}[dict get $worst_of hold]]
}
close $report
