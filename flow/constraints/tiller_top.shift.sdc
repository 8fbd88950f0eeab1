# CLOCKS
# The tester shifts both clocks at 10 ns from one source, so paths between
# them are timed as in one clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cclk -period 10000 [get_ports cclk]

source flow/constraints/tiller_top.common.sdc

# LOADS
# The tester's load of 10 fF is on every output in this mode.
set_load 10 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {s_axis_* scan_*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [get_ports {s_axis_tready scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_tready scan_out*}]

set cache_outside [at_mean_arrival cclk]
set_input_delay {*}$cache_outside -max 3000 [get_ports m_axis_tready]
set_input_delay {*}$cache_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$cache_outside -max 3000 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$cache_outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

# RESETS
# The raw resets keep the bound of their synchronizers in this mode too.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$cache_outside 0 [get_ports crst_n]
