set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/modes.tcl

read_db $::env(STAGE_INPUT)
read_constraints
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
