# SCAN STITCH
# The flops are dealt into bands by height, one band a chain, and each band
# runs west to east in short serpentines, to match the scan ports' edges.
# A synchronizer's first stage is always followed by its second stage,
# because a first stage must feed nothing but the next flop.
#
# With SCAN_LEAD_CLOCK set (the top), the flops of that clock follow the
# first flop of their chain, so that a chain changes clock only twice, into
# the first such flop and after the last, and the functional constraints can
# bound those two links.
#
# With SCAN_TAIL_INSTANCE set (the top), a chain ends on that block's
# scan_in pin instead of scan_out, and the block's own chains carry it on.
# The band then runs east along its southern half and back west along its
# northern half, to end next to the block's west pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set bin [expr {round($::env(SCAN_SERPENTINE_UM) * $dbu)}]
set tail NULL
if {[info exists ::env(SCAN_TAIL_INSTANCE)] && $::env(SCAN_TAIL_INSTANCE) ne ""} {
  set tail [$block findInst $::env(SCAN_TAIL_INSTANCE)]
  if {$tail eq "NULL"} {
    utl::error FLW 924 "scan stitch: no instance $::env(SCAN_TAIL_INSTANCE)"
  }
}

# The clock port that reaches a flop, through buffers, inverters and clock
# gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set lead_clock [expr {[info exists ::env(SCAN_LEAD_CLOCK)] ? $::env(SCAN_LEAD_CLOCK) : ""}]

set flops {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[regexp {(^|\.)stage2(\\?\[|\$)} [$inst getName]]} {
    dict set second_stages [$inst getName] $inst
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set lead [expr {$lead_clock ne "" && [clock_port $inst] eq $lead_clock}]
  lappend flops [list $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $lead]
}
set flop_count [expr {[llength $flops] + [dict size $second_stages]}]
if {$flop_count < $chains} {
  utl::error FLW 920 "scan stitch: $flop_count scan flops for $chains chains"
}

# Bands of equal length, counted from the south.
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {double([llength $flops]) / $chains}]

set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  set band [lrange $flops $first $last]

  # West to east by bins, up and down in turn inside each bin; with a tail,
  # the northern half of the band comes back from east to west.
  set keyed {}
  set half [expr {[llength $band] / 2}]
  set index 0
  foreach entry $band {
    lassign $entry inst x y lead
    set column [expr {$x / $bin}]
    set rank [expr {$column % 2 ? -$y : $y}]
    set leg 1
    if {$lead} {
      set leg 0
    } elseif {$tail ne "NULL" && $index >= $half} {
      set leg 2
      set column [expr {-$column}]
    }
    lappend keyed [list $inst [expr {$leg * 1000000 + $column}] $rank]
    incr index
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $entry 0]
    lappend ordered $inst
    regsub {(^|\.)stage1(\\?\[|\$)} [$inst getName] {\1stage2\2} partner
    if {$partner ne [$inst getName] && [dict exists $second_stages $partner]} {
      lappend ordered [dict get $second_stages $partner]
      dict unset second_stages $partner
    }
  }

  # With a lead clock, the band's first flop of the other clock goes ahead
  # of the lead flops, so that scan_in meets a flop of its own clock. The
  # link into the lead flops then starts at a register, whose latency the
  # crossing bound ignores. From the port, the bound had also counted the
  # clock latency within the port's budget, 600 ps at the top.
  if {$lead_clock ne "" && [llength $ordered] && [clock_port [lindex $ordered 0]] eq $lead_clock} {
    set index 0
    foreach inst $ordered {
      if {[clock_port $inst] ne $lead_clock && ![regexp {(^|\.)stage[12](\\?\[|\$)} [$inst getName]]} {
        set ordered [linsert [lreplace $ordered $index $index] 0 $inst]
        break
      }
      incr index
    }
  }

  # scan_in feeds the first flop, each QN the next SI, and the last QN
  # drives scan_out through a new buffer in place of the tie.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 921 "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$tail ne "NULL"} {
    set tail_pin [$tail findITerm "scan_in\[$chain\]"]
    $tail_pin disconnect
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  lappend chain_lengths [llength $ordered]
  if {$tail ne "NULL"} {
    # A buffer of its own keeps the block's scan_in off the net of a
    # functional input of the same block. Like the scan_out buffers it is
    # dont_touch, because global placement starts by removing buffers.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_tail_buffer_$chain"]
    set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail_net
    $tail_pin connect $tail_net
    set box [[lindex $ordered end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    continue
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [$driver getITerms]] > 0} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set used 1 }
        }
        if {!$used} {
          foreach other [$driver getITerms] { $other disconnect }
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $ordered end] getBBox]
  lassign [list [$box xMin] [$box yMin]] x0 y0
  $buffer setLocation $x0 $y0
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

if {[dict size $second_stages]} {
  utl::error FLW 922 "scan stitch: second stages without a first stage: [lrange [dict keys $second_stages] 0 9]"
}

# Tie cells that fed only the scan outputs drive nothing now.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set loads 1
    }
  }
  if {!$loads} {
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}

utl::info FLW 923 "scan stitch: $flop_count flops in $chains chains of $chain_lengths"
