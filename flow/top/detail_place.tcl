set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
source $flow_dir/../line/paths.tcl
source $flow_dir/../line/detail_place_steps.tcl
