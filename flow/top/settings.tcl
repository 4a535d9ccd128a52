# floorplan
# The strip above the partitions carries every east-west wire of the top on Metal3 and Metal5.
# At a height of half the width it was 654 um tall and the router could not close it, so the die
# is made 4% taller, which still leaves it about twice as wide as tall.
set die_aspect_ratio 0.52
set partition_channel 20.0
set keepout_size 250.0
set top_utilization_limit 0.60

# placement
# The top's cells fill a fifth of the strip. A dense target keeps the datapath at the centre
# short rather than spread along the partition row, and so keeps down the wires that cross the
# strip, where a density of 0.65 gave the global router ten times the overflow.
set placement_density 0.80
set scan_band 50.0
set port_buffer_cell sg13g2_buf_2

# The kit's fanout limit of 8 also sets the reset trees' fanout.
set reset_leaf_cell sg13g2_buf_4
set reset_branch_cell sg13g2_buf_8
set reset_fanout 8

# clock tree
# The tree builder balances the top's registers against the clock latency inside the partitions,
# which their timing views give at each clock pin.
set cts_cluster_size 8
set cts_cluster_diameter 80.0
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
set final_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Options that only the tools in use take come from the make include, and are empty elsewhere.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
set port_repair_options [expr {[info exists ::env(REPAIR_DESIGN_OPTIONS)] ? $::env(REPAIR_DESIGN_OPTIONS) : {}}]

# timing repair
# Repair on global routes aims at 1.5 ns in hand, because detailed routing took 0.85 ns and more
# from the read pointer paths of the output queue, which fan out to every entry.
set setup_margin 0.3
set routed_setup_margin 1.5
set hold_margin 0.05

# Where detailed routing still takes more than that, a repair on the extracted routes sizes and
# buffers the late paths and aims at this much in hand, for the nets that are routed again.
set routed_eco_setup_margin 0.15
set routed_eco_limit_margin 5

# Routed nets came out up to 15% over the slew and 40% over the load that global routes foretold
# for them.
set slew_margin 20
set cap_margin 45

# The register bus and the resets run from the centre to all four partitions. A buffer at least
# every 800 um keeps their drivers within the load limit once the routes are extracted.
set max_wire_length 800

# routing
set signal_layers {Metal1 Metal5}
set routing_layers {Metal2 Metal5}
set pin_layers {Metal2 Metal4}
set supply_pin_layer TopMetal2
# Over the partitions only TopMetal2 is free, so every east-west wire crosses the strip above them
# on Metal3 and Metal5. Those two layers keep nearly all their tracks.
set layer_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.1 Metal5 0.05}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 20
set route_seed 7

# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
