# FLAT HOLD OF THE INPUTS
# The top's own sign-off counts the port budgets from the mean clock arrival
# at the top's registers, our flat timing check from the mean over the
# registers of every level, which the lanes' registers dominate. The tree
# stage balances the lanes at the slow corner. At the fast corner the keyed
# lanes' registers then came earlier than the top's (mean 297.5 ps over all
# levels against 302.7 ps at the top's, run keyed_top_route_1), and the
# ingress inputs, which held at +9.4 ps in the top's own sign-off, missed
# hold by 6.0 ps flat: 8.7 ps from the earlier reference register and 6.7 ps
# from the flat timer's choice between the cell's conditional arcs.
#
# With LAYOUT_FLAT_HOLD_INPUTS set, the routed ECO holds those inputs against
# both references: the offset of the top's mean from the mean over all
# levels at the fast corner is worked out from the arrival at each block's
# clock pin and the block's register mean in LAYOUT_FAST_BLOCK_LATENCY
# (written with its views), and their minimum input delay, counted from the
# same reference register as in the constraints, is lowered by that offset
# plus LAYOUT_FLAT_HOLD_MARGIN. The constraint files are not changed: the
# ECO's reports show the lowered delays, the final timing report and
# sign-off read the files as they are. Only the ECO does this, on extracted
# parasitics. The estimates of the tree and global-route stages put the
# top's registers 12.2 and 21.3 ps after the mean over all levels, where
# extraction put them 3.0 ps after it, and the repair at global route then
# took 23 ps of setup from the ingress inputs (run keyed_top_route_2).

# Midway between the early and the late arrival of the clock's rising edge at
# a pin, at the fast corner, in ps.
proc flat_hold_arrival {clock pin} {
  sta::with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "flat hold: no arrival of $clock at [get_full_name $pin] at the fast corner"
  }
  expr {($early + $late) / 2}
}

proc flat_hold_inputs {} {
  if {![info exists ::env(LAYOUT_FLAT_HOLD_INPUTS)] || $::env(LAYOUT_FLAT_HOLD_INPUTS) eq ""} return
  set clock clk
  set block [ord::get_db_block]

  # The block's register mean at the fast corner, midway between early and late.
  set block_mean {}
  set listing [open $::env(LAYOUT_FAST_BLOCK_LATENCY)]
  while {[gets $listing line] >= 0} {
    if {![regexp {^(\S+) FF (\S+) min \S+ mean (\S+) max \S+ registers (\d+) early mean (\S+)$} \
            $line -> master name late count early]} {
      error "flat hold: cannot read '$line' in $::env(LAYOUT_FAST_BLOCK_LATENCY)"
    }
    if {$name eq $clock} {
      dict set block_mean $master [list [expr {($early + $late) / 2}] $count]
    }
  }
  close $listing

  # The top's own registers, as in the tree stage's balance.
  set sum 0.0
  set top_count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [flat_hold_arrival $clock $pin]}]
    incr top_count
  }
  if {!$top_count} {
    error "flat hold: no register of $clock at the top"
  }
  set top_mean [expr {$sum / $top_count}]

  set all_sum $sum
  set all_count $top_count
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_mean $master]} continue
    lassign [dict get $block_mean $master] inner count
    set arrival [flat_hold_arrival $clock [get_pins [$inst getName]/$clock]]
    set all_sum [expr {$all_sum + $count * ($arrival + $inner)}]
    incr all_count $count
  }
  if {$all_count == $top_count} {
    error "flat hold: no block of $::env(LAYOUT_FAST_BLOCK_LATENCY) at the top"
  }
  set all_mean [expr {$all_sum / $all_count}]
  set offset [expr {max(0.0, $top_mean - $all_mean)}]
  set lower [expr {$offset + $::env(LAYOUT_FLAT_HOLD_MARGIN)}]

  # The constraints are read again on the extracted wires, which moves their
  # reference to where sign-off puts it. Read before extraction, as the ECO
  # stage does, they took a memory's clock pin 19 ps after the registers'
  # mean at FF as the reference, and the inputs' hold read that much better
  # than at sign-off (run keyed_top_route_2).
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  set ports [get_ports -quiet -filter "direction == input" $::env(LAYOUT_FLAT_HOLD_INPUTS)]
  if {![llength $ports]} {
    error "flat hold: no input matches $::env(LAYOUT_FLAT_HOLD_INPUTS)"
  }
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$lower}] $ports
  utl::info FLW 970 [format "flat hold: at FF the top's registers %.1f ps, all levels %.1f ps; %d inputs held %.1f ps earlier" \
    $top_mean $all_mean [llength $ports] $lower]
}
