# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every port sees the same driver and load, clocks and resets included. A kit other than IHP
# (the sky130 reference synthesis) sets port_driver before reading these files, and the partition's
# timing views set it empty, so that the views leave the driver to the top.
if {![info exists port_driver]} {
    set port_driver sg13g2_buf_2
}
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
