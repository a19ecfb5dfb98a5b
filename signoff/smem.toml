# The 1.1 GHz speed grade: the grade's limits and the block's shared part.
include = ["signoff/smem.limits.toml", "signoff/smem_block.toml"]
design = "design.json"

# MODES
# The SDC of each mode reads the core clock's period from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]
vars = { CLK_PERIOD = "909" }
