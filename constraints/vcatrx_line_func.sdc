create_clock -name core_clk -period 9.645 [get_ports core_clk]
create_clock -name line_clk -period 12.860 [get_ports line_clk]
set_clock_uncertainty -setup 0.290 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks line_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Scan is off in functional mode, and the tester holds the scan inputs low. The scan flops' setup
# arcs from their scan data pin carry no condition on the enable, so a free scan_in would be timed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# Drop bus: the top's 5.1 ns at its pins, plus 0.4 ns for the top's port buffer and the short wire
# from the die edge to the partition's south edge.
set line [at_mean_arrival line_clk]
set drop_bus [get_ports {drop_data* drop_spe* drop_j1* drop_c1}]
set_input_delay {*}$line -max 5.5 $drop_bus

# The top's line_clk tree reaches this partition's clock pin up to 0.9 ns after the top's own pin
# at the fast corner, and drop data may change as soon as the edge is at the top's pin. The
# earliest arrival therefore lies 0.9 ns before the edge at the partition's clock pin, and the
# partition pads its drop inputs for both trees. With several corners loaded, the registers' mean
# arrival is taken at the fast corner, where the padding is decided.
if {[catch {mean_clock_arrival line_clk} line_mean]} {
    set line_mean [mean_clock_arrival line_clk fast_1p32V_m40C]
}
set_input_delay {*}$line -min [expr {-0.9 - $line_mean}] $drop_bus

# Request, return, status and register buses run register to register across the boundary. The top
# keeps 4.5 ns of each cycle for its side: about 0.5 ns clock to output, 1.0 ns for up to 2 mm of
# buffered wire at the slow corner, 1.0 ns for the fan-out to four partitions and the skew between
# the levels, and 2.0 ns for detours around the keep-out. The partition keeps 4.86 ns after setup
# uncertainty, for a register that sits at its north edge.
set core [at_mean_arrival core_clk]
set north_inputs [get_ports {req_valid req_cmd* req_column* req_sq* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set north_outputs [get_ports {rd_valid rd_data* rd_mask* stat_* cfg_ack cfg_rdata*}]
set_input_delay {*}$core -max 4.5 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 4.5 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# Resets are asynchronous and reach only reset synchronizers. Each is bounded to less than one
# core_clk period so that the release stays within one cycle of both synchronizer clocks.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {core_rst_n line_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n line_rst_n}]

# The line FIFO crosses between line_clk and core_clk through Gray pointers and words that a
# synchronized pointer qualifies. Bounding every such path to less than one core_clk period keeps
# the pointer bits within one capture edge of each other and the words ahead of their pointer.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks core_clk]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk]
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]

# Once scan flops are in, the scan outputs carry the last flop of each chain, which only the tester
# reads and only in shift mode. Before scan insertion they are tied low and no path reaches them.
# Every chain ends on a core_clk flop, so the false path cuts no crossing.
set_output_delay {*}$core -max 4.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]} {
    set_false_path -to [get_ports scan_out*]
}
