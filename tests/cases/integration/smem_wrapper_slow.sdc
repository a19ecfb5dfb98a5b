# The array's register on seq_stall has its clock 650 ps after the block's clk pin.
# Times in ps.

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name capture -period 909 [get_ports capture_clk]
set_clock_latency -source 650 [get_clocks capture]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# The block's clock driver in its own constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
