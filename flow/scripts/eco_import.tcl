read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set stage [file rootname $::env(LAYOUT_OUT)]

proc driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
  }
  return 0
}

# PATCH
# The comparison gets the start database's driven nets, so that it copies
# a cell only where no old net of the same structure is left to serve.
set listing [open $stage.available w]
foreach net [$block getNets] {
  if {[driven $net]} { puts $listing [$net getName] }
}
close $listing
exec python3 -B flow/scripts/eco_compare.py patch --old $::env(LAYOUT_START_NETLIST) --new $::env(LAYOUT_NETLIST) \
  --lef {*}$::env(LAYOUT_LEFS) --points $::env(LAYOUT_POINTS) --probe-points $::env(LAYOUT_PROBES) \
  --pairs $::env(LAYOUT_PAIRS) --available $stage.available \
  --patch $stage.patch --report $::env(LAYOUT_REPORTS)/eco_import.compare >@ stdout 2>@ stderr

set touched {}
set sweep {}
set created {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 980 "eco import: no instance $name" }
  return $inst
}

# The net that a patch line names as a source. An input port is read
# behind its chain of hold and input buffers, so that the port keeps one
# load and its hold delay.
proc source_net {words} {
  set block [ord::get_db_block]
  lassign $words kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
    }
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
    }
    port {
      set net [[$block findBTerm $first] getNet]
      for {set depth 0} {$depth < 16} {incr depth} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
      }
    }
    default {
      utl::error FLW 980 "eco import: cannot read the source '$words'"
    }
  }
  if {$net eq "NULL"} { utl::error FLW 980 "eco import: no net for the source '$words'" }
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::sweep [$old getName]
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# The group of the region that holds the module's cells, if any.
set module_groups {}
proc module_group {name} {
  set module [lindex [split $name .] 0]
  if {![dict exists $::module_groups $module]} {
    set found NULL
    foreach group [[ord::get_db_block] getGroups] {
      foreach inst [$group getInsts] {
        if {[string match $module.* [$inst getName]]} { set found $group; break }
      }
      if {$found ne "NULL"} break
    }
    dict set ::module_groups $module $found
  }
  return [dict get $::module_groups $module]
}

proc new_inst {name master_name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} { utl::error FLW 981 "eco import: instance $name exists" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 981 "eco import: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  set group [module_group $name]
  if {$group ne "NULL"} { $group addInst $inst }
  lappend ::created $inst
  return $inst
}

set clocks {}
set ports {}
set removed_registers {}
set file [open $stage.patch]
while {[gets $file line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    register - cell {
      new_inst [lindex $words 1] [lindex $words 2]
    }
    remove {
      lappend removed_registers [find_inst [lindex $words 1]]
    }
    output {
      lassign $words - name pin net_name
      if {[$block findNet $net_name] ne "NULL"} { utl::error FLW 981 "eco import: net $net_name exists" }
      set net [odb::dbNet_create $block $net_name]
      [[find_inst $name] findITerm $pin] connect $net
      dict set touched $net_name 1
    }
    input - endpoint {
      lassign $words - name pin
      move_pin [[find_inst $name] findITerm $pin] [source_net [lrange $words 3 end]]
    }
    clock {
      lappend clocks [lrange $words 1 end]
    }
    port_endpoint {
      lappend ports [lrange $words 1 end]
    }
    default {
      utl::error FLW 980 "eco import: cannot read '$line' in $stage.patch"
    }
  }
}
close $file

# PORTS
# A changed output keeps its output buffer: the buffer's input moves.
foreach entry $ports {
  set port [$block findBTerm [lindex $entry 0]]
  set net [$port getNet]
  set source [source_net [lrange $entry 1 end]]
  set target NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set target [[$iterm getInst] findITerm A]
    }
  }
  if {$target ne "NULL"} {
    move_pin $target $source
  } else {
    lappend sweep [$net getName]
    $port disconnect
    $port connect $source
    dict set touched [$source getName] 1
  }
}

# REMOVED REGISTERS
# The scan chain closes over a removed flop: what its QN fed now takes its
# SI net. Nothing but the chain and its buffers may still read it.
set bridged 0
foreach inst $removed_registers {
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend sweep [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "SI" && ![regexp {^(BUF|HB)} $master]} {
        utl::error FLW 982 "eco import: [$inst getName] is removed but [[$iterm getInst] getName] still reads it"
      }
      move_pin $iterm $scan_in
      incr bridged
    }
  }
  odb::dbInst_destroy $inst
}

# SWEEP
# Cells whose outputs drive nothing now go, repair and hold buffers among
# them, back to the registers, blocks and ports.
set swept {}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loaded $net] || [llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [$inst isDoNotTouch]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL"} continue
      if {[$iterm isInputSignal]} { lappend sweep [$other getName] }
      if {[$iterm isOutputSignal]} { lappend outputs [$other getName] }
    }
    dict set swept [$inst getName] [$master getName]
    odb::dbInst_destroy $inst
    lappend sweep {*}$outputs
  }
  set net [$block findNet [$net getName]]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# PLACES
# New cells start at the mean of the placed pins that they connect, those
# among new cells only at the mean of their new neighbours. The placement
# stage legalizes them.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
for {set pass 0} {$pass < 8 && [dict size $placed] < [llength $created]} {incr pass} {
  foreach inst $created {
    if {[dict exists $placed $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[lsearch -exact $created $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
        lassign [pin_center $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
if {[dict size $placed] < [llength $created]} {
  utl::error FLW 983 "eco import: [expr {[llength $created] - [dict size $placed]}] new cells without a placed neighbour"
}

# CLOCKS
# A new flop takes the clock leaf of the nearest flop on the same clock.
foreach entry $clocks {
  lassign $entry name pin
  set inst [find_inst $name]
  lassign [pin_center [$inst findITerm $pin]] x y
  set best NULL
  set distance 1e30
  foreach sibling [lrange $entry [expr {[lsearch -exact $entry siblings] + 1}] end] {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} continue
    set leaf [[$other findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    lassign [pin_center [$other findITerm CLK]] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d < $distance} { set distance $d; set best $leaf }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 984 "eco import: no flop on the clock of $name; its clock pin takes the source net"
    set best [source_net [lrange $entry 2 [expr {[lsearch -exact $entry siblings] - 1}]]]
  }
  move_pin [$inst findITerm $pin] $best
}

# RECORD
set classes {}
dict for {name master} $swept {
  regsub {[0-9]+$} [lindex [split $name .] end] {} class
  if {![regexp {^(rebuffer|hold|load_slew|remap|max_length|wire|input|output|split|clone)$} $class]} {
    set class synthesized
  }
  dict incr classes $class
}
set nets [open $stage.nets w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $nets $name }
}
close $nets
set cells [open $stage.cells w]
foreach inst $created { puts $cells [$inst getName] }
close $cells
set counts "[llength $created] cells added, [dict size $swept] swept ([join [lmap {class count} $classes {string cat "$class $count"}] {, }]), [llength $removed_registers] registers removed, $bridged scan links closed, [llength [dict keys $touched]] nets touched"
utl::info FLW 985 "eco import: $counts"
set report [open $::env(LAYOUT_REPORTS)/eco_import.rpt w]
puts $report "added [llength $created]"
puts $report "swept [dict size $swept]"
dict for {class count} $classes { puts $report "swept_$class $count" }
puts $report "registers_removed [llength $removed_registers]"
puts $report "scan_links_closed $bridged"
puts $report "nets_touched [llength [dict keys $touched]]"
dict for {name master} $swept { puts $report "swept_cell $name $master" }
close $report

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
