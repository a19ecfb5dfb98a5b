kind = "block"
kit = "asap7"

# About 50,000 instances planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 6.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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
min = 140.8

# A conflict-free indexed stream at the chosen return-buffer depth
[[goal]]
figure = "indexed_cycles_per_vector"
value = "bench_indexed_cycles_per_vector"
max = 5

# OUTLINE
# Fixed at RTL freeze: die 289.44 x 144.72 um, 2:1, 48% starting utilization
[[goal]]
figure = "die_area_um2"
min = 41887
max = 41888

# POWER AND AREA
# Release 2.1 drew 109.9 mW on the workload at TT, 63.6 mW of it in the SRAMs; the bound cuts the logic's share by a tenth
[[goal]]
figure = "power_mw"
max = 105.3

# Release 2.1 placed 9,343 um2 of cells; the bound cuts that by a twentieth
[[goal]]
figure = "cell_area_um2"
max = 8876
