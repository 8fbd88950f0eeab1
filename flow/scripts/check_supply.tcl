# SUPPLY CHECK
# The cells are not placed yet, so the grid is checked as a floorplan.
global_connect
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -floorplanning
  }
}
