set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}
proc pass {text} {
  puts "ok: $text"
}

# SETTINGS
# Taken from the environment, else from the level's config.mk.
set config [open $::env(CHECK_CONFIG)]
set config_text [read $config]
close $config
proc setting {name} {
  global config_text
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $config_text -> value]} {
    return $value
  }
  error "check: no setting $name"
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# The next scan flop whose SI the net reaches, through buffers and inverters
# that repair may have put in, or the end of the chain. An odd number of
# inverters on one link is reported, since it changes what the chain shifts.
proc next_on_chain {net out_net} {
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current inverted]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {[$current getName] eq [$out_net getName]} {
      return [list end NULL $inverted]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inverted]
      }
      if {[regexp {^(BUF|HB|CKBUF)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return [list none NULL 0]
}

# Synthesized area, standard cells and SLVT cells of a netlist file.
proc netlist_counts {file} {
  set db [ord::get_db]
  set area 0.0
  set cells 0
  set slvt 0
  set netlist [open $file]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?\S+\s*\($} $line -> cell]} {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} continue
      set area [expr {$area + [master_area $master]}]
      if {![$master isBlock]} {
        incr cells
        if {[string match *_SL $cell]} { incr slvt }
      }
    }
  }
  close $netlist
  list $area $cells $slvt
}

# Placed standard cells, taps and fill aside, and the SLVT ones among them.
proc placed_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  list $cells $slvt
}

# Whether every signal pin of a macro lies on the given side of its box.
proc pins_face {inst side} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set to_west [expr {[$pin_box xMin] - [$box xMin]}]
    set to_east [expr {[$box xMax] - [$pin_box xMax]}]
    if {($side eq "east") != ($to_east < $to_west)} {
      return 0
    }
  }
  return 1
}

# FROZEN OUTLINE AND PINS
# Each pin of the block against the record written at RTL freeze
# (flow/scripts/write_pin_record.tcl): its layer and the centre of its
# shape, in um.
proc check_frozen_pins {record} {
  global block
  if {![file exists $record]} {
    fail "frozen pins: no record $record"
    return
  }
  set frozen {}
  set file [open $record]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4} {
      fail "frozen pins: unreadable line '$line' in $record"
      close $file
      return
    }
    dict set frozen [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set moved {}
  set seen 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr seen
    set place [pin_place $bterm]
    if {![dict exists $frozen $name]} {
      lappend moved "$name (new)"
    } elseif {[lindex $place 0] ne [lindex [dict get $frozen $name] 0] ||
              abs([lindex $place 1] - [lindex [dict get $frozen $name] 1]) > 0.001 ||
              abs([lindex $place 2] - [lindex [dict get $frozen $name] 2]) > 0.001} {
      lappend moved "$name at $place, frozen at [dict get $frozen $name]"
    }
  }
  if {$seen != [dict size $frozen]} {
    lappend moved "$seen pins against [dict size $frozen] frozen"
  }
  if {[llength $moved]} {
    fail "frozen pins: [llength $moved] differ, first [lrange $moved 0 3]"
  } else {
    pass "frozen pins: all $seen pins as at RTL freeze"
  }
}

# Layer and centre of a pin's first shape, in um.
proc pin_place {bterm} {
  global dbu
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      return [list [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]
    }
  }
  return [list none 0 0]
}
