set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $final_corners
source $flow_dir/load.tcl
source $flow_dir/../line/reports.tcl

set ::clock_tree_built 1
read_constraints
propagate_clocks

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v

check_placement
set antennas [check_antennas]
check_power_grid -net VDD
check_power_grid -net VSS

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
write_corner_spefs $::env(STAGE_OUTPUT).spef $::env(STAGE_OUTPUT)
foreach name $corners {
  read_spef -corner $name $::env(STAGE_OUTPUT)_$name.spef
  read_spef -corner shift_$name $::env(STAGE_OUTPUT)_$name.spef
}
report_stage final
report_clock_skew > $::env(REPORTS_DIR)/final_skew.txt
puts "final: $antennas antenna violations"
