include = "signoff/smem.limits.toml"
name = "smem_eco1"
design = "eco/eco1/design.json"
patience = 4

# The stage judged; an earlier database can be named with -D stage=4_place
[vars]
stage = "9_final"

[files]
synth = "build/smem_eco1/1_synth.v"
odb = "build/smem_eco1/$stage.odb"
gds = "build/smem_eco1/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]

# COMMITTED VIEWS
# The hand-off's text views of ECO 1, rebuilt by make eco1-handoff
[[rebuilt]]
committed = "views/*.lef"
built = "build/smem_eco1/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/smem_eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/smem_eco1/handoff/*.sdc"

[[rebuilt]]
committed = "views/*.pins"
built = "build/smem_eco1/handoff/*.pins"

[[rebuilt]]
committed = "views/tech.sha256"
built = "build/smem_eco1/handoff/tech.sha256"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/smem_eco1/src/tb/models/fakeram_256x128.sv"]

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
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "only CTRL is writable, and it has three bits"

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
from = ["u_regs.address_q[*]_reg", "u_regs.wdata_q[*]_reg", "u_regs.write_q_reg"]
reason = "address, data and direction are held from the request until the acknowledge, and the core uses them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold[*]_reg"]
reason = "read data is held from the access until the next transfer, and reg_clk loads it only as the synchronized acknowledge rises"

# ECO 1 AGAINST RELEASE 3.0
[frozen]
start = "build/smem/9_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
  "_77875_", "_77876_", "_77877_", "_77878_", "_77879_", "_77880_", "_77881_", "_77882_", "_77883_",
  "_77884_", "_77916_", "_77917_", "_77918_", "_77919_", "_77920_", "_77921_", "_77922_", "_77923_",
  "_77924_", "_77925_", "_77929_", "_77930_", "_77931_", "_77932_", "_77933_", "_77934_"
]
reason = "the gates that fed only the replaced read-data logic of ECO 1, removed by the ECO script; their names come from synthesis"

# Targets of the change, set from the patch that cones.py writes from the
# resynthesized netlist before the first sign-off run: 71 gates and 2 scan
# flip-flops are added, and 26 gates lose every load. Nets to route: one for
# each new cell (73), the 64 register outputs that the new logic reads, the 5
# changed data inputs, and the clock, scan-enable and two scan-link nets that
# the new flip-flops join, 147 in all. The bounds are twice the estimates.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "cells_added"
max = 146

[[goal]]
figure = "nets_rerouted"
max = 294
