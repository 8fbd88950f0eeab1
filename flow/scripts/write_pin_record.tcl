# FROZEN PIN RECORD
# Every signal pin of a placed block with its layer and the centre of its
# shape, for the floorplan checks after RTL freeze.
source flow/checks/check_common.tcl

set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend lines [concat [list [$bterm getName]] [pin_place $bterm]]
}
set record [open $::env(PIN_RECORD) w]
puts $record "# Pins of [$block getName] at RTL freeze: name, layer, and the centre of its shape in um."
puts $record "# Written by flow/scripts/write_pin_record.tcl from [file tail $::env(CHECK_DEF)]."
foreach line [lsort -dictionary -index 0 $lines] {
  puts $record $line
}
close $record
puts "pin record: [llength $lines] pins in $::env(PIN_RECORD)"
