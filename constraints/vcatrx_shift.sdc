# The tester drives every clock port with the same 25 MHz clock, so the clocks are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name line_clk -period 40.0 [get_ports line_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# scan controls held for shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# tester budget
set line [at_mean_arrival line_clk]
set line_inputs [get_ports {drop*_data* drop*_spe* drop*_j1* drop*_c1 line_rst_n}]
set_input_delay {*}$line -max 10.0 $line_inputs
set_input_delay {*}$line -min 0.0 $line_inputs

set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$register -max 10.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 10.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n m_axis_tready scan_in*}]
set core_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid scan_out*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
