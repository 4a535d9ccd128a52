set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
read_db $::env(STAGE_INPUT)

# The view leaves the port driver to the top, so the SDC is read without its driving cells.
# One corner is loaded per session, or the fast view takes the slow clock-to-output and hides
# hold misses at the top.
set port_driver {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]] == 0} {
  error "no scan flops: the view must be written from the routed partition"
}
read_spef $::env(PARASITICS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(STAGE_OUTPUT)_$corner.lib
