set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan shift and the reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
# the raw reset replaces the synchronized one only in test mode
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# egress
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 500 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# status and scan ports
set other_inputs [get_ports {scan_in[*] scan_en test_mode}]
set other_outputs [get_ports {packet_error scan_out[*]}]
set_input_delay {*}$outside -max 500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous and only enters the two-flop synchronizer, so its
# setup check is replaced by a bound on the wire to the first stage. The
# input delay counts from the mean clock arrival (400 to 500 ps at SS),
# which -ignore_clock_latency does not take off, so the bound is the period
# plus that latency, rounded up. The path from the pin keeps about one
# period less the input budget, as any other input does.
set_max_delay 1500 -ignore_clock_latency -from [get_ports rst_n]
# no hold relation exists with an asynchronous input
set_false_path -hold -from [get_ports rst_n]
