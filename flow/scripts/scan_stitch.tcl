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
# With SCAN_HEAD_INSTANCE set (the top), a chain starts from that block's
# scan_out pin instead of scan_in. The RTL carries scan_in through the
# lanes' chains to that pin, so the stitch rewires no pin that the RTL has.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set bin [expr {round($::env(SCAN_SERPENTINE_UM) * $dbu)}]
set head NULL
if {[info exists ::env(SCAN_HEAD_INSTANCE)] && $::env(SCAN_HEAD_INSTANCE) ne ""} {
  set head [$block findInst $::env(SCAN_HEAD_INSTANCE)]
  if {$head eq "NULL"} {
    utl::error FLW 924 "scan stitch: no instance $::env(SCAN_HEAD_INSTANCE)"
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

  # West to east by bins, up and down in turn inside each bin.
  set keyed {}
  foreach entry $band {
    lassign $entry inst x y lead
    set column [expr {$x / $bin}]
    set rank [expr {$column % 2 ? -$y : $y}]
    set leg [expr {$lead ? 0 : 1}]
    lappend keyed [list $inst [expr {$leg * 1000000 + $column}] $rank]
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
  # of the lead flops, so that the chain's input meets a flop of its own
  # clock. The link into the lead flops then starts at a register, whose
  # latency the crossing bound ignores.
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

  # scan_in, or the head block's scan_out on a net of its own, feeds the
  # first flop, each QN the next SI, and the last QN drives scan_out through
  # a new buffer in place of the tie or the head block's pin.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 921 "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$head ne "NULL"} {
    set head_pin [$head findITerm "scan_out\[$chain\]"]
    set old_net [$head_pin getNet]
    $head_pin disconnect
    set previous [odb::dbNet_create $block "scan_head_$chain"]
    $head_pin connect $previous
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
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

  # The buffers are dont_touch, because global placement starts by removing
  # buffers.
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
