set flow_dir [file dirname [info script]]
source $::env(LEVEL_LIBRARIES)
read_db $::env(STAGE_INPUT)

# The port budgets count from the propagated clock arrivals, so the parasitics come first. The
# constraints are written out resolved, with every value as the layout was closed against.
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
write_sdc -no_timestamp $::env(STAGE_OUTPUT)
