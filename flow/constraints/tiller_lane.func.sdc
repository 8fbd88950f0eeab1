# CLOCK
create_clock -name clk -period 1111 [get_ports clk]

# MODE
# Scan shift is timed in its own mode, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/tiller_lane.common.sdc

# JOB BUS AND RESET
# The dispatcher's registered copy reaches the lane pin 600 ps after the
# clock. rst_n comes from a register of the top in the same way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set job_inputs [get_ports {job_* rst_n}]
set_input_delay {*}$outside -max 600 $job_inputs
set_input_delay {*}$outside -min 0 $job_inputs

# RESULT PORT
# The top registers res_ at its east side, so the lane keeps 250 ps from
# the clock to its pin.
set result_outputs [get_ports res_*]
set_output_delay {*}$outside -max [expr {1111 - 250}] $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# SCAN PORTS
# In this mode the chains carry no data, but their ends still get the
# budgets of the job bus and the result port.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {1111 - 250}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
