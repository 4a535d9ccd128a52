# netlist merge
# The kit's fanout limit of 8 bounds every released net that the new logic joins, and every new
# clock, reset and scan-enable leaf.
set max_fanout 8
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set fanout_buffer_cell sg13g2_buf_2
set cell_prefix eco_octets_
set net_prefix eco_octets_net_

# placement
# Filler is taken out around the new cells' wanted places until the free area is this many times
# theirs, so that the legalizer finds room next to the logic that they join.
set free_area_ratio 3.0
set fill_prefix ECO_FILLER_
