kind = "block"
kit = "asap7"

# The 1.2 GHz speed grade of the same block: one die, the same outline, pins,
# cycle behaviour and port budgets as the 1.1 GHz grade, on a shorter period

# About 50,000 instances planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 6 mW per SRAM at 1.1 GHz, scaled by the access rate to 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 6.6

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
# The array's and the sequencer's delays outside the block do not shrink with the period
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports face the tester; in func mode they carry only the chain ends
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_linear_bytes_per_cycle"
min = 128

[[goal]]
figure = "bench_linear_load_latency"
max = 10

[[goal]]
figure = "linear_gbps"
value = "bench_linear_bytes_per_cycle / period_ns"
min = 153.6

# A conflict-free indexed stream at the chosen return-buffer depth
[[goal]]
figure = "indexed_cycles_per_vector"
value = "bench_indexed_cycles_per_vector"
max = 5

# OUTLINE
# The 1.1 GHz grade's die: 289.44 x 144.72 um, 2:1
[[goal]]
figure = "die_area_um2"
min = 41887
max = 41888

# POWER AND AREA
# The 1.1 GHz bound of 105.3 mW scaled by the clock, the same energy per cycle
[[goal]]
figure = "power_mw"
max = 114.9

# The same die serves both grades, so the 1.1 GHz bound holds
[[goal]]
figure = "cell_area_um2"
max = 8876
