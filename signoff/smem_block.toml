# The design's part of both speed grades' configurations: files, macros,
# scan, power, structure and crossings. signoff/smem.toml (1.1 GHz) and
# signoff/smem_1200.toml (1.2 GHz) include it with their grade's limits and
# judge the same build; they differ only in the core clock's period, which
# each gives its modes as CLK_PERIOD and its design file (design.json,
# design_1200.json) as the clock that the bench and the workload run at.
patience = 4

# The stage judged; an earlier database can be named with -D stage=4_place
[vars]
stage = "9_final"

[files]
synth = "build/smem/1_synth.v"
odb = "build/smem/$stage.odb"
gds = "build/smem/$stage.gds"

# COMMITTED VIEWS
# The hand-off's text views, rebuilt by make handoff. Builds differ from the
# tree stage on, so only the build that wrote views/ passes this check.
[[rebuilt]]
committed = "views/*.lef"
built = "build/smem/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/smem/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/smem/handoff/*.sdc"

[[rebuilt]]
committed = "views/*.pins"
built = "build/smem/handoff/*.pins"

[[rebuilt]]
committed = "views/tech.sha256"
built = "build/smem/handoff/tech.sha256"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
from = ["u_regs.address_q[*]_reg", "u_regs.wdata_q[*]_reg", "u_regs.write_q_reg"]
reason = "address, data and direction are held from the request until the acknowledge, and the core uses them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold[*]_reg"]
reason = "read data is held from the access until the next transfer, and reg_clk loads it only as the synchronized acknowledge rises"
