source flow/scripts/layout_corners.tcl
source flow/scripts/layout_report.tcl
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(LAYOUT_SIGNAL_LAYERS) -clock $::env(LAYOUT_CLOCK_LAYERS)
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock estimate (51 ohm/um) is that of the thin layers. The
# tree is routed on M4 and above, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# MEMORY CLOCKS
# The tree builder would give the memories a tree of their own, clocked
# well before the flops. Their clock pins are taken off their clock nets
# here, and get a buffer of their own after the tree. Hardened blocks stay
# on the tree, which balances them by the insertion delay of their views.
# Pins are grouped by macro and net, because a two-clock memory has one
# pin on each clock.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set memory 0
  foreach pattern $::env(LAYOUT_MEMORY_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set memory 1
    }
  }
  if {!$memory} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(LAYOUT_MEMORY_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
      dict lappend memory_clock_pins [list $inst [[$iterm getNet] getName]] $iterm
      $iterm disconnect
    }
  }
}

# TREE
clock_tree_synthesis -buf_list $::env(LAYOUT_CLOCK_BUFFERS) -root_buf $::env(LAYOUT_CLOCK_ROOT_BUFFER) \
  -sink_clustering_size $::env(LAYOUT_CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(LAYOUT_CLOCK_CLUSTER_DIAMETER) \
  -max_skew $::env(LAYOUT_CLOCK_MAX_SKEW)

# Each memory's buffer hangs beside a leaf buffer of its own free-running
# clock, on the same parent net, so that the memory is clocked with the
# flops. Hung on a leaf net itself, the memory pins and their wire had
# taken that leaf's flops over the clock slew limit.
proc clock_root {net} {
  set gated 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  list [$net getName] $gated
}

set leaf_drivers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clocks_registers 1
      break
    }
  }
  if {!$clocks_registers} continue
  lassign [clock_root $net] root gated
  if {!$gated} {
    dict lappend leaf_drivers $root $driver
  }
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(LAYOUT_CLOCK_BUFFERS) 0]]
set index 0
dict for {key iterms} $memory_clock_pins {
  lassign $key macro clock_net
  lassign [clock_root [$block findNet $clock_net]] root gated
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set best ""
  set best_distance 1e18
  foreach driver [dict get $leaf_drivers $root] {
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[[$best getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # The buffer starts on the macro's edge next to its pins, and
  # legalization moves it to the first row beyond the halo.
  set box [$macro getBBox]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set x [$box xMax]
  } else {
    set x [expr {[$box xMin] - [$buffer_master getWidth]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 950 [format "memory clock: %s on %s by %s from %s, beside %s" [$macro getName] $root \
    [$buffer getName] [$parent getName] [[$best getInst] getName]]
  incr index
}

# SCAN ENABLE TREE
# The nets above the leaves of the scan enable tree span the block, and
# their wire alone took the slew at the next buffers to 0.46 ns in the
# lane. The levels from LAYOUT_SCAN_ENABLE_FREE_LEVEL up are freed from
# dont_touch here, so that repair_design can put repeaters on them. At the
# top the leaves too, whose flops lie far apart in places.
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_([0-9]+)_[0-9]+_buffer$} [$inst getName] -> level] &&
      $level >= $::env(LAYOUT_SCAN_ENABLE_FREE_LEVEL)} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

# CONSTRAINTS AFTER THE TREE
# Read again, so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HARDENED BLOCKS
# The tree builder balances a hardened block by the latest register of its
# view (max_clock_tree_path), so the lanes' registers came about 20 ps ahead
# of the top's own on the mean at SS (run top_route_12), and the registers
# that take the lanes' results stood 58 ps after the mean of all levels.
# LAYOUT_BLOCK_LATENCY names the mean arrival at each block's registers,
# written with its views. A block's clock pin gets clock buffers in front of
# it, one at a time, while each takes the mean at its registers nearer to
# the mean at the top's own registers, at the slow corner.
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

if {$::env(LAYOUT_BLOCK_LATENCY) ne ""} {
  set block_latency {}
  set listing [open $::env(LAYOUT_BLOCK_LATENCY)]
  while {[gets $listing line] >= 0} {
    if {![regexp {^(\S+) SS (\S+) min \S+ mean (\S+) max} $line -> master clock mean]} {
      error "cannot read '$line' in $::env(LAYOUT_BLOCK_LATENCY)"
    }
    dict set block_latency $master $clock $mean
  }
  close $listing

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_latency $master]} continue
    dict for {clock mean} [dict get $block_latency $master] {
      set pin [get_pins [$inst getName]/$clock]
      set target [register_mean $clock]
      set lag [expr {$target - [get_property $pin arrival_max_rise] - $mean}]
      set start $lag
      set added 0
      while {$lag > 0} {
        begin_trial
        insert_buffer -buffer_cell [lindex $::env(LAYOUT_CLOCK_BUFFERS) 0] -load_pins [list $pin] \
          -buffer_name clkbuf_block -net_name clknet_block
        estimate_parasitics -placement
        set next [expr {[register_mean $clock] - [get_property $pin arrival_max_rise] - $mean}]
        if {abs($next) >= abs($lag)} {
          end_trial -undo
          estimate_parasitics -placement
          break
        }
        end_trial -keep
        set lag $next
        incr added
      }
      utl::info FLW 951 [format "block clock: %s/%s %.1f ps ahead of the top's registers, %d buffers, %.1f ps after" \
        [$inst getName] $clock $start $added $lag]
    }
  }
}

report_stage_timing 4_0_tree $::env(LAYOUT_REPORTS)/4_0_tree.timing
report_clock_latency > $::env(LAYOUT_REPORTS)/4_0_tree.latency

# REPAIR
# scan_en is held at 0 in mode func, which leaves the scan enable nets
# without slew, so with LAYOUT_SCAN_ENABLE_REPAIR set their slew is repaired
# first with the case lifted. At the top, 72 SE pins of the west region had
# 0.37 ns against 0.32 in mode shift (run top_route_4).
set margin $::env(LAYOUT_SLEW_MARGIN)
if {$::env(LAYOUT_SCAN_ENABLE_REPAIR)} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
repair_design -slew_margin $margin -cap_margin $margin
repair_timing -setup -setup_margin $::env(LAYOUT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(LAYOUT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts $::env(LAYOUT_REPORTS)/4_cts.timing
report_clock_latency > $::env(LAYOUT_REPORTS)/4_cts.latency

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
