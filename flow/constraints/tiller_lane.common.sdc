# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory macros have one typical view for every corner, so their own
# delays get 10% each way instead.
set memory_cells [get_lib_cells {*/fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# DRIVERS AND LOADS
# The lane's timing views are written with tiller_view set, and then without
# a driving cell, because the view would add the clock driver to every arc.
if {![info exists ::tiller_view] || !$::tiller_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
