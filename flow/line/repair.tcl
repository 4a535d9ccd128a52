# The SRAM inputs need about 0.1 ns more hold slack than the flops to pass at sign-off. Their
# clock pins get that much more hold uncertainty than the clock's own while hold is repaired.
proc repair_setup_and_hold {setup_margin hold_margin sram_uncertainty} {
  repair_timing -setup -setup_margin $setup_margin

  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_cell" *] -filter "name == A_CLK"]
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    set_clock_uncertainty -hold $sram_uncertainty $clock_pins
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    unset_clock_uncertainty -hold $clock_pins
  }
  set_mode func
}
