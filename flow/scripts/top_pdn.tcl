# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 up to the supply on M8 and M9. Signals
# keep M1 to M7.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The FIFO register file's two clock buffers stand at the ends of the rows
# beside its west halo. With the straps 9 um away, their rails alone
# dropped 9 mV of VSS (run top_route_3), so one strap pair is put 1 um
# west of that halo, and the others follow at the pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_pitch 10.8
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set fifo_west [expr {double([[$inst getBBox] xMin]) / $dbu - $::env(TOP_MACRO_HALO)}]
  }
}
set strap_offset [expr {fmod($fifo_west - 1.0 - $core_x, $strap_pitch)}]
set strap_offset [expr {round($strap_offset / 0.048) * 0.048}]
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# The clock tree's leaf buffers line the west edge, 5 um from the first
# pair, and dropped 1.3% of VDD through the rails (run top_route_11). One
# more pair runs along that edge.
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.072 -pitch $strap_pitch -offset 1.2 -number_of_straps 1

# The analysis draws each lane's current from the middle of its M5 straps,
# so a VSS and a VDD strap on M8 pass 0.5 um below and above the middle of
# every lane. With M8 at 20 um the strap from the nearest crossing to the
# middle dropped 3.8% of the supply (run top_route_8).
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set lane_middle [expr {([$lane0 yMin] + [$lane0 yMax]) / 2.0 / $dbu}]
set m8_pitch [expr {round(double([$lane1 yMin] - [$lane0 yMin]) / $dbu / 4.0 * 1000) / 1000.0}]
set m8_offset [expr {fmod($lane_middle - 1.3 - $core_y, $m8_pitch)}]
set m8_offset [expr {round($m8_offset * 1000) / 1000.0}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset

# Those pairs leave the bottom 19 um of the die without M8, where the clock
# tree's leaf buffers in the corner dropped 1.4% of VDD (run top_route_10).
# One more pair runs along the bottom edge.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset 1.44 -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(TOP_STRAP_PITCH) -offset 2.0

# Stacks from M5 to M8 keep V6 cuts 45 nm apart and M6 landings under
# 0.64 um tall, which pdngen's default arrays break. The M8 to M9 vias need
# a wider cut pitch too.
set stack_cuts {-cut_pitch {0.078 0.078} -max_rows 7}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_cuts
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANES
# Each lane offers its supply on M5 pins. The top's M8 straps reach them
# through via stacks.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tiller_lane -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lanes -layers {M5 M8} {*}$stack_cuts

# MEMORIES
# Their supply pins run on M4. M5 straps over them join those pins to the
# M8 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} {*}$stack_cuts

# FIFO REGISTER FILE
# It is only 8.4 um wide, so straps at 5.4 um met the M8 straps in a few
# via stacks, and its 2 mW dropped 4.5 % of the supply (run top_route_2).
# Its straps stand at 1.08 um, 0.408 um wide, since one M8 pair crosses it
# and 0.312 um straps from there to its far pins dropped 1.4% of VSS (run
# top_route_10).
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_file -layer M5 -width 0.408 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M8} {*}$stack_cuts
