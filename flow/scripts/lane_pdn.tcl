# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, which is also the lane's pin layer. The
# top reaches these straps from above, through via stacks that the deck
# limits to seven rows of cuts. The straps are 0.312 um wide, since at 0.12
# um each stack had one column of cuts, and the strap between a stack and
# the lane's middle dropped 3.8% of the supply at the top (run top_route_8).
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.312 -spacing 0.072 -pitch $::env(LANE_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# STAGING MACROS
# Their supply pins run on M4, under the M5 straps.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
