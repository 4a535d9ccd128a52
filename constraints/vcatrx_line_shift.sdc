# The tester drives every clock port with the same 25 MHz clock, so the clocks are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name line_clk -period 40.0 [get_ports line_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# scan controls held for shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# tester budget
set line [at_mean_arrival line_clk]
set line_inputs [get_ports {drop_data* drop_spe* drop_j1* drop_c1 line_rst_n}]
set_input_delay {*}$line -max 10.0 $line_inputs
set_input_delay {*}$line -min 0.0 [get_ports line_rst_n]

# as in functional mode, the earliest drop data lies 0.9 ns before the edge at the clock pin
if {[catch {mean_clock_arrival line_clk} line_mean]} {
    set line_mean [mean_clock_arrival line_clk fast_1p32V_m40C]
}
set_input_delay {*}$line -min [expr {-0.9 - $line_mean}] [get_ports {drop_data* drop_spe* drop_j1* drop_c1}]

set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n req_valid req_cmd* req_column* req_sq* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set core_outputs [get_ports {rd_valid rd_data* rd_mask* stat_* cfg_ack cfg_rdata* scan_out*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
