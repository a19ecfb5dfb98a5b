include = "signoff/smem.limits.toml"
name = "smem_eco2"
design = "eco/eco2/design.json"
patience = 4

# The stage judged; an earlier database can be named with -D stage=4_place
[vars]
stage = "9_final"

[files]
synth = "build/smem_eco2/1_synth.v"
odb = "build/smem_eco2/$stage.odb"
gds = "build/smem_eco2/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]

# COMMITTED VIEWS
# The hand-off's text views of ECO 2, rebuilt by make eco2-handoff. Builds
# differ from the tree stage on, so only the build that wrote views/ passes
# this check.
[[rebuilt]]
committed = "views/*.lef"
built = "build/smem_eco2/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/smem_eco2/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/smem_eco2/handoff/*.sdc"

[[rebuilt]]
committed = "views/*.pins"
built = "build/smem_eco2/handoff/*.pins"

[[rebuilt]]
committed = "views/tech.sha256"
built = "build/smem_eco2/handoff/tech.sha256"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/smem_eco2/src/tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by the implementation flow after synthesis"

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "only CTRL is writable, and it has four bits"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q_reg"]
reason = "request level of the register handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core_reg"]
reason = "acknowledge level of the register handshake, into reg_clk; cleared by the register reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.address_q[*]_reg", "u_regs.wdata_q[*]_reg", "u_regs.write_q_reg", "spare_1_sdfh_reg_clk"]
reason = "address, data and direction are held from the request until the acknowledge, and the core uses them only on the synchronized request; spare_1_sdfh_reg_clk is wdata_q[3], which ECO 2 made of a spare flip-flop"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold[*]_reg"]
reason = "read data is held from the access until the next transfer, and reg_clk loads it only as the synchronized acknowledge rises"

# ECO 2 AGAINST RELEASE 4.0
[frozen]
start = "build/smem/9_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "V5", "V6"]
reason = "ECO 2 is made in metal alone on release 4.0's spare cells, and its short nets in the register block stay below M6"

# The plan's estimate, set before the build from the patch that the spare
# script maps: 61 nets routed again (38 new, 21 read by the patch, 2 tie nets).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 122
