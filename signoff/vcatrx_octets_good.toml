include = "signoff/vcatrx.limits.toml"
# release 1.1: the octet count added by a functional ECO on the released top
design = "eco/octets_good/vcatrx.json"

# The released netlist keeps release 1.0's synthesis of the FCS check, which the patched synthesis
# builds anew, and the equivalence of the two XOR trees needs more time than the default gives:
# 67 registers were undecided at the default, 4 at patience 8 and 32 alike.
patience = 8

[vars]
layout = "build/eco/octets_good/pnr"
released = "build/pnr/vcatrx"
line_views = "build/pnr/vcatrx_line"

[files]
synth = "build/eco/octets_good/synth/vcatrx/vcatrx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "vcatrx_line"
lef = "$line_views/vcatrx_line.lef"
gds = "$line_views/final.gds"
lib = { slow = "$line_views/vcatrx_line_slow_1p08V_125C.lib", typical = "$line_views/vcatrx_line_typ_1p20V_25C.lib", fast = "$line_views/vcatrx_line_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vcatrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcatrx_shift.sdc"]

# Scan outputs in functional mode, before the false path that scan insertion brings.
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 4.8]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_reg_hub.irq_level"]
reason = "request and acknowledge levels of the register handshake, and the alarm interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stages", "u_reg_reset_sync.stages"]
modes = ["func"]
reason = "each side of the register handshake learns through a two-flop synchronizer that the other side is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_in", "u_reg_port.address_in", "u_reg_port.wdata_in", "u_reg_port.core_rdata"]
reason = "access words held while the synchronized request or acknowledge level that qualifies them is up"

# The partitions are timed and checked by their own views here; each releases both resets through
# reset synchronizers of its own, which its sign-off checks.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "line_rst_n"]
to = ["u_line*.core_rst_n", "u_line*.line_rst_n"]
reason = "core_rst_n and line_rst_n pass on to the four partitions, each of which releases them through its own two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is released through a two-flop reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains of the top stitched after placement; the ECO's flops join the end of one chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (sg13g2_dllrq_1) where the top's first scan chain passes from the reg_clk tree to the core_clk tree"

# The ECO starts from the released routed top, where filler fills every free site. It takes the
# filler out where the new cells go and fills the gaps again. Sign-off's placement item leaves
# filler out of its comparison, so filler needs no entry under except: one there matches no change.
[frozen]
start = "$released/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "filler cells hold no logic; the ECO removes them where it places its cells and fills the gaps around them again"

# No released cell may move or go. The ceiling on added cells is derived from the merged netlist
# in the release 1.1 record.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 578
