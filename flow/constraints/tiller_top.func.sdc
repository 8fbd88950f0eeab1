# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name cclk -period 1000 [get_ports cclk]

# MODE
# Scan shift is timed in its own mode, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/tiller_top.common.sdc

# INGRESS ON CLK
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tid* s_axis_tuser*}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# EGRESS ON CCLK
set cache_outside [at_mean_arrival cclk]
set_input_delay {*}$cache_outside -max 550 [get_ports m_axis_tready]
set_input_delay {*}$cache_outside -min 0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$cache_outside -max 550 $egress_outputs
set_output_delay {*}$cache_outside -min 0 $egress_outputs

# RESETS
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$cache_outside 0 [get_ports crst_n]

# SCAN LINKS BETWEEN THE CLOCKS
# scan_en is held low here, so no flop reads its SI. A chain that holds
# cclk flops starts with one clk flop and then its cclk flops, and goes on
# through clk flops and the lanes, so it has two links between the clocks:
# from that first clk flop into a cclk flop, and from the last cclk flop
# into a clk flop. Such links keep the crossings' bound of 1.0 ns and lose
# their hold check, since the clocks have no phase here.
# The cclk flops are the egress read side and the cache reset synchronizer.
set cache_scan_inputs [get_pins {u_egress.u_read.*/SI u_cache_reset_sync.*/SI}]
set core_scan_inputs [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == SI"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $cache_scan_inputs
set_false_path -hold -from [get_clocks clk] -to $cache_scan_inputs
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cclk] -to $core_scan_inputs
set_false_path -hold -from [get_clocks cclk] -to $core_scan_inputs

# SCAN PORTS
# In this mode the chains carry no data, but their ends still get the
# budget of the ingress port.
set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
