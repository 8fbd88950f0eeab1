read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set touched {}
set file [open [file rootname $::env(LAYOUT_IN)].nets]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} { dict set touched $name 1 }
}
close $file

# SCAN FLOP SWAP
# Every flop of the 1.0 database is a scan flop, so the flow's swap takes
# the new flops alone. It makes each flop anew, outside its region's group,
# so each goes back to the group that it had.
set new_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx} [[$inst getMaster] getName]]} {
    set group [$inst getGroup]
    lappend new_flops [list [$inst getName] $group]
  }
}
source flow/scripts/scan_swap.tcl
foreach entry $new_flops {
  lassign $entry name group
  if {$group ne "NULL"} { $group addInst [$block findInst $name] }
}
set new_names [lmap entry $new_flops { lindex $entry 0 }]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port that reaches a flop, through the tree's buffers and
# inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The pin that takes a flop's scan output: the next flop's SI or a scan
# output buffer, through the hold buffers of the link.
proc scan_successor {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$load getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach other [$load getITerms] {
          if {[$other isOutputSignal]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return NULL
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# CHAIN
# Each new flop goes into a chain right behind the nearest old flop of its
# clock and that link's hold buffers, so that the rest of every chain keeps
# its order and its buffers. A synchronizer's first stage is never
# taken, because it must feed nothing but its second stage, nor the last
# flop of a chain, whose scan output buffer is dont_touch.
set anchors {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_names [$inst getName]] >= 0} continue
  if {[regexp {(^|\.)stage1(\\?\[|\$)} [$inst getName]]} continue
  lappend anchors $inst
}
set inserted 0
set scan_enable [$block findNet scan_en]
foreach name $new_names {
  set inst [$block findInst $name]
  set port [clock_port $inst]
  lassign [center $inst] x y
  set candidates {}
  foreach anchor $anchors {
    lassign [center $anchor] ax ay
    lappend candidates [list $anchor [expr {abs($ax - $x) + abs($ay - $y)}]]
  }
  set done 0
  foreach entry [lsort -integer -index 1 $candidates] {
    set anchor [lindex $entry 0]
    if {[clock_port $anchor] ne $port} continue
    set successor [scan_successor $anchor]
    if {$successor eq "NULL" || [[$successor getInst] isDoNotTouch]} continue
    set link [$successor getNet]
    move_pin [$inst findITerm SI] $link
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $output
    }
    move_pin $successor $output
    dict set touched [$link getName] 1

    # The scan enable comes from the anchor's leaf of the enable tree.
    set enable [[$anchor findITerm SE] getNet]
    if {$enable ne "NULL" && $enable ne $scan_enable} {
      move_pin [$inst findITerm SE] $enable
    } else {
      dict set touched [$scan_enable getName] 1
    }
    utl::info FLW 986 "eco scan: $name after [$anchor getName] on $port"
    incr inserted
    set done 1
    break
  }
  if {!$done} {
    utl::error FLW 987 "eco scan: no chain on the clock of $name"
  }
}
utl::info FLW 988 "eco scan: [llength $new_names] flops swapped and stitched, $inserted in chains"

set file [open [file rootname $::env(LAYOUT_OUT)].nets w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file
file copy -force [file rootname $::env(LAYOUT_IN)].cells [file rootname $::env(LAYOUT_OUT)].cells
set report [open $::env(LAYOUT_REPORTS)/eco_scan.rpt w]
puts $report "flops_swapped [llength $new_names]"
puts $report "flops_stitched $inserted"
close $report

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
