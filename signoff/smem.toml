include = "signoff/smem.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/smem/1_synth.v"
odb = "build/smem/9_final.odb"
gds = "build/smem/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]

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
