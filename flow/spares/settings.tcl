# group mix
# Two flops and the gates of a small change, then the cells that hook them to the trees: leaf and
# branch buffers of the reset and clock trees' own kinds, an inverter like the scan-enable leaves,
# delay cells for hold padding and antenna diodes, which a metal-only change cannot add.
set group_mix {
  flop sg13g2_sdfrbp_1 2
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 2
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  inv sg13g2_inv_1 2
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  leaf sg13g2_buf_4 2
  branch sg13g2_buf_8 1
  scan_inv sg13g2_inv_1 1
  delay sg13g2_dlygate4sd3_1 2
  diode sg13g2_antennanp 2
}

# Hold padding at an SRAM input takes about 0.25 ns, so groups near a macro's pin edge get two
# more delay cells.
set sram_delay_cells 2
set sram_edge_reach 100.0

# tie cells
set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi
set tie_fanout 8
set tied_high_pins {RESET_B}

# Groups: about 4% of the level's cells. Coverage is planned at a smaller radius than the limit,
# because a target is taken at the centre of its 20 um bin and a group's cells spread around its
# place when legalized. Cells that no candidate reaches within it, under the full band of SRAM
# pins in the partition, are covered at the fallback radius.
set group_count [dict create vcatrx_line 31 vcatrx 35]
set coverage_limit 200.0
set coverage_radius [dict get {vcatrx_line 175.0 vcatrx 185.0} $::env(DESIGN_NAME)]
set coverage_fallback 165.0
set bin_size 20.0
set group_separation 60.0

# A candidate place needs this many times a group's area in filler within 100 um. The top's
# centre is denser than the partition's band, so its groups would spread wider at the same ratio.
set candidate_free_ratio [dict get {vcatrx_line 3.0 vcatrx 4.0} $::env(DESIGN_NAME)]

set spare_prefix spare_
set spare_fill_prefix SPARE_FILLER_
