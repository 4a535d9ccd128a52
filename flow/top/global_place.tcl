set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
source $flow_dir/../line/scan.tcl

# routing room as the router will see it
set_routing_layers -signal [join $routing_layers -]
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# A first placement by wire length gives the flops their places for stitching.
global_placement -density $placement_density
foreach line [stitch_scan_chains $scan_band] {
  puts "scan: $line"
}

# the lockup latches, ties and port buffers of the chains need their supplies
global_connect

global_placement -timing_driven -skip_initial_place -density $placement_density

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
