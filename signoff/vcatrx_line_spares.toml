include = "signoff/vcatrx_line.limits.toml"
# release 1.2: the partition of release 1.0 with spare groups added on its routed database
design = "designs/vcatrx_line.json"

[vars]
layout = "build/spares/pnr/vcatrx_line"
released = "build/pnr/vcatrx_line"

[files]
synth = "build/synth/vcatrx_line/vcatrx_line.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vcatrx_line_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcatrx_line_shift.sdc"]

# Port budgets of the partition, derived from the top's in the functional constraints.
[[timing.port]]
name = "drop*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["req_valid", "req_cmd", "req_column", "req_sq", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["rd_valid", "rd_data", "rd_mask", "stat_*", "cfg_ack", "cfg_rdata", "scan_out"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray", "u_capture.u_request_sync.q"]
reason = "the line FIFO's Gray-coded write pointer and the line side's ready level, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_request"]
reason = "the core side's request level, which starts and stops the line FIFO, into a two-flop synchronizer on line_clk"

[[crossing]]
scheme = "qualified"
from = ["u_capture.g_entry[*].stored"]
to = ["u_fifo.entry"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "line_rst_n"]
modes = ["func"]
reason = "each reset is released through a two-flop reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "line_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from the line_clk tree to the core_clk tree"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "registers are word-aligned, so the two low address bits are ignored, and no partition register has bits 30 to 20"

# The spares start from the routed partition of release 1.0, whose filler holds every free site.
# Filler is taken out where a spare goes and the gaps are filled again; sign-off leaves filler
# out of its placement comparison. A spare flop counts in the clock tree item although its clock
# pin is tied low, so the spares are excepted there.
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
max = 961

[[goal]]
figure = "nets_rerouted"
max = 1558

# The partition's views come out as release 1.0's: the same abstract, and timing within 1%.
[[rebuilt]]
committed = "$released/vcatrx_line.lef"
built = "$layout/vcatrx_line.lef"

[[rebuilt]]
committed = "$released/vcatrx_line_*.lib"
built = "$layout/vcatrx_line_*.lib"
