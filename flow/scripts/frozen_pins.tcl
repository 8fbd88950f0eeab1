# FROZEN PINS
# Every signal pin where the record of RTL freeze puts it, so that a later
# netlist keeps the pins that the level above was built on. The record
# gives each pin's layer and the centre of its shape.
proc place_frozen_pins {record} {
  set file [open $record]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr count
  }
  close $file
  utl::info FLW 918 "frozen pins: $count pins placed from $record"
}
