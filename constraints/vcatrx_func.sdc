create_clock -name core_clk -period 9.645 [get_ports core_clk]
create_clock -name line_clk -period 12.860 [get_ports line_clk]
create_clock -name reg_clk -period 20.000 [get_ports reg_clk]
set_clock_uncertainty -setup 0.290 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks line_clk]
set_clock_uncertainty -setup 0.600 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Scan is off in functional mode, and the tester holds the scan inputs low. The scan flops' setup
# arcs from their scan data pin carry no condition on the enable, so a free scan_in would be timed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# drop buses
set line [at_mean_arrival line_clk]
set drop_buses [get_ports {drop*_data* drop*_spe* drop*_j1* drop*_c1}]
set_input_delay {*}$line -max 5.1 $drop_buses
set_input_delay {*}$line -min 0.0 $drop_buses

# register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$register -max 9.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 9.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# AXI4-Stream
set core [at_mean_arrival core_clk]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_input_delay {*}$core -max 4.8 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 4.8 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# Resets are asynchronous and reach only reset synchronizers, here and in the partitions. Each is
# bounded to less than one core_clk period so that the release stays within one cycle of every
# synchronizer clock.
set resets [get_ports {core_rst_n line_rst_n reg_rst_n}]
set_max_delay 9.6 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The register handshake crosses between reg_clk and core_clk through synchronized request and
# acknowledge levels, with address and data held while the level is up, and the alarm level
# crosses into reg_clk. A bound under one core_clk period keeps the held words ahead of the level
# that qualifies them.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Once scan flops are in, the scan outputs carry the last flop of each chain, which only the tester
# reads and only in shift mode. Before scan insertion they are tied low and no path reaches them.
# Every chain ends on a core_clk flop, so the false path cuts no crossing.
set_output_delay {*}$core -max 4.8 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]} {
    set_false_path -to [get_ports scan_out*]
}
