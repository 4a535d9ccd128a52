# floorplan
set core_utilization 0.52
set core_aspect_ratio 1.5

# Scan, the clock tree, repair and hold padding are added after the floorplan. Scan is counted
# exactly from the flop twins; the rest is taken as 20% of the cell area.
set area_allowance 0.20

set corridor_min_width 250.0
set macro_halo 10.0
set pin_edge_halo 4.0
set corridor_max_density 50

# placement
set placement_density 0.60
set scan_band 50.0
set port_buffer_cell sg13g2_buf_2

# The kit's fanout limit of 8 also sets the reset trees' fanout.
set reset_leaf_cell sg13g2_buf_4
set reset_branch_cell sg13g2_buf_8
set reset_fanout 8

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster is larger.
set cts_cluster_size 8
set cts_cluster_diameter 80.0
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
set final_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Options that only the tools in use take come from the make include, and are empty elsewhere.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
set port_repair_options [expr {[info exists ::env(REPAIR_DESIGN_OPTIONS)] ? $::env(REPAIR_DESIGN_OPTIONS) : {}}]

# timing repair
# Detailed routing took up to 0.77 ns from a setup path that repair on global routes had left
# at 0.48 ns. Repair on global routes aims at 1 ns in hand, which it reaches on few paths but
# which sizes up the long status paths enough to carry them through routing.
set setup_margin 0.4
set routed_setup_margin 1.0
set hold_margin 0.05

# Routed nets came out over the slew that global routes foretold for them, most of all the scan
# mode net, which buffers of 1x drive across the partition to its clock gates. A buffer at least
# every 500 um keeps these within the limit.
set slew_margin 20
set cap_margin 20
set max_wire_length 500

# the clock's 0.05 ns and a margin of 0.1 ns at the SRAM inputs
set sram_hold_uncertainty 0.15

# routing
set signal_layers {Metal1 Metal5}
set routing_layers {Metal2 Metal5}
set pin_layers {Metal2 Metal4}
set supply_pin_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 20
set route_seed 7

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
