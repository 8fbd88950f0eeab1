read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set file [open [file rootname $::env(LAYOUT_IN)].cells]
set movable {}
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} { dict set movable $name 1 }
}
close $file

# PLACEMENT
# The fill comes out and goes back at the fill stage. Every other cell of
# the 1.0 layout is FIXED (FIRM in the database) while the new cells are
# placed and legalized, and gets its own status back after, so that only
# new cells move. Legalization alone from the import's places put the new
# cells of the 1.1 RTL in a wall along the west region's edge next to the
# lanes, up to 216 um from those places, and global routing then stopped
# on an overflow of 570,017 (run keyed_top_eco_1); global placement of the
# new cells first spreads them inside their regions.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_placement -density $::env(LAYOUT_PLACE_DENSITY) -skip_io
detailed_placement -report_file_name $::env(LAYOUT_REPORTS)/eco_place_failed.rpt
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of moved cells are routed again, with those touched before.
set touched {}
set file [open [file rootname $::env(LAYOUT_IN)].nets]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} { dict set touched $name 1 }
}
close $file
set moved 0
dict for {name -} $movable {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
  incr moved
}
set file [open [file rootname $::env(LAYOUT_OUT)].nets w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
file copy -force [file rootname $::env(LAYOUT_IN)].cells [file rootname $::env(LAYOUT_OUT)].cells
utl::info FLW 989 "eco place: $moved new cells legalized, [llength $held] cells held"

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
