# the octet-count logic alone, with its ports at the released nets that it joins

create_clock -name core_clk -period 9.645 [get_ports clk]
set_clock_uncertainty -setup 0.290 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
source [file join [file dirname [info script]] environment.sdc]

# register outputs of the output stage and the hub
set register_inputs [get_ports {tvalid tlast tuser tkeep[*] pending write address[*]}]
set_input_delay -clock core_clk -max 1.0 $register_inputs
set_input_delay -clock core_clk -min 0.0 $register_inputs

# the stream handshake keeps its port budget
set_input_delay -clock core_clk -max 4.8 [get_ports tready]
set_input_delay -clock core_clk -min 0.0 [get_ports tready]

# The read data pass through on their way to the hub's read-data register, after the released
# decode, so they keep the late arrival of that logic.
set_input_delay -clock core_clk -max 6.0 [get_ports rdata_in[*]]
set_input_delay -clock core_clk -min 0.0 [get_ports rdata_in[*]]
set_output_delay -clock core_clk -max 0.5 [get_ports rdata_out[*]]
set_output_delay -clock core_clk -min 0.0 [get_ports rdata_out[*]]

set_false_path -from [get_ports rst_n]
