include = "signoff/vcatrx.limits.toml"
# release 1.2: the release 1.1 top with spare groups added on its routed database, reading the
# partition by the views of release 1.2
design = "eco/octets_good/vcatrx.json"

# The partition's DRC and LVS at this level take hours on one core.
patience = 8

[vars]
layout = "build/spares/pnr/vcatrx"
released = "build/eco/octets_good/pnr"
line_views = "build/spares/pnr/vcatrx_line"

# The function is that of release 1.1, so equivalence runs against the routed 1.1 netlist. The
# patched synthesis rebuilds the FCS check, whose registers its proof leaves undecided.
[files]
synth = "$released/final.v"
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
stage = "synthesis"
reason = "scan flops are swapped in and the two chains of the top stitched after placement; the reference netlist is the routed release 1.1 top, which holds them, so equivalence compares the chains too"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (sg13g2_dllrq_1) where the top's first scan chain passes from the reg_clk tree to the core_clk tree"

# The spares start from the routed 1.1 top, whose filler holds every free site. Filler is taken
# out where a spare goes and the gaps are filled again; sign-off leaves filler out of its placement
# comparison. A spare flop counts in the clock tree item although its clock pin is tied low, so
# the spares are excepted there.
[frozen]
start = "$released/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare cells are added with every input on a tie cell of their group; a spare flop's clock pin is tied low and joins no clock net, but counts as an added clock-tree sink"

# Ceilings derived from the spare plan in the release 1.2 record.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1305

[[goal]]
figure = "nets_rerouted"
max = 2250
