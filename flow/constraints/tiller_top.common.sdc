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
set memory_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# DRIVERS AND LOADS
# The top's hand-off timing views are written with tiller_view set, and then
# without a driving cell, as the lane's are.
if {![info exists ::tiller_view] || !$::tiller_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports s_axis_*]
set_load 10 [get_ports {m_axis_* scan_out*}]

# CROSSINGS
# Every path into the first stage of an egress synchronizer comes from the
# other clock: a Gray pointer, the core reset or the clear handshake. Each
# one keeps a bound of 1.0 ns from launch to capture, and its hold check is
# dropped, because the two clocks have no phase to each other.
set core_side_first [get_pins {u_egress.u_write.*_sync.stage1*/D}]
set cache_side_first [get_pins {u_egress.u_read.*_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $core_side_first
set_false_path -hold -to $core_side_first
set_max_delay 1000 -ignore_clock_latency -to $cache_side_first
set_false_path -hold -to $cache_side_first

# RAW RESETS
# rst_n and crst_n are asynchronous and reach only the first stages of their
# reset synchronizers, where they keep the same 1.0 ns bound and no hold
# check. The input delay of 0 in each mode lets the bound count from the pin.
set core_reset_first [get_pins {u_core_reset_sync.stage1*/D}]
set cache_reset_first [get_pins {u_cache_reset_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first
set_max_delay 1000 -ignore_clock_latency -from [get_ports crst_n] -to $cache_reset_first
set_false_path -hold -from [get_ports crst_n] -to $cache_reset_first
