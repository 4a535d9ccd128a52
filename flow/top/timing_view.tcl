set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
read_db $::env(STAGE_INPUT)

# The view leaves the port driver to the chip, so the SDC is read without its driving cells. One
# corner is loaded per session, with the partition's view of that corner.
set port_driver {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet -filter "ref_name == vcatrx_line" *]] != 4} {
  error "the view must be written from the routed top with its four partitions"
}
read_spef $::env(PARASITICS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(STAGE_OUTPUT)_$corner.lib
