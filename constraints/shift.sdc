set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# every flop shifts, with its clock gate held open
set_case_analysis 1 [get_ports scan_en]
# test mode passes the raw reset to the units in place of the synchronized one
set_case_analysis 1 [get_ports test_mode]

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

# every port but the reset has the tester's budget
set tester_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_in[*] scan_en test_mode}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# reset
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous; it reaches the synchronizer and, through the test
# mode bypass, the units' reset registers, and is bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# no hold relation exists with an asynchronous input
set_false_path -hold -from [get_ports rst_n]
