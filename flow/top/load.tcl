set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/../line/modes.tcl

read_db $::env(STAGE_INPUT)
read_constraints
source $platform_dir/setRC.tcl
source $flow_dir/../line/parasitics.tcl

# Drop buses run from the die edge straight into the partitions, where they meet their first
# buffer, so no cell may go on them here.
set_dont_touch [get_nets -of_objects [get_ports drop*]]
