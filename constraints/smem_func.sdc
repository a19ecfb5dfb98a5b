# Functional mode: core clock at the speed grade's rate, register port at
# 100 MHz, asynchronous. Times in ps, capacitance in fF.

# SPEED GRADE
# One die is sold in two grades, and only the core clock's period differs
# between them: CLK_PERIOD is 909 for the 1.1 GHz grade and 833 for the 1.2 GHz
# grade. Sign-off sets it as a mode variable, the flow and the hand-off in the
# environment. It has no default, so that no tool reads a grade by chance.
if {![info exists ::env(CLK_PERIOD)] || $::env(CLK_PERIOD) ni {909 833}} {
  error "CLK_PERIOD must be 909 (1.1 GHz) or 833 (1.2 GHz)"
}
set clk_period $::env(CLK_PERIOD)

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PE LANES
set core_clock [at_mean_arrival clk]
set pe_inputs [get_ports {pe_valid[*] pe_store[*] pe_addr[*] pe_wdata[*]}]
set pe_outputs [get_ports {pe_rdata[*] pe_rvalid[*]}]
set_input_delay {*}$core_clock -max 360 $pe_inputs
set_input_delay {*}$core_clock -min 0 $pe_inputs
set_output_delay {*}$core_clock -max 360 $pe_outputs
set_output_delay {*}$core_clock -min 0 $pe_outputs

# SEQUENCER
set seq_inputs [get_ports {seq_mode[*] seq_base[*] seq_offset[*] seq_stride[*]}]
set seq_outputs [get_ports {seq_stall seq_rindexed}]
set_input_delay {*}$core_clock -max 450 $seq_inputs
set_input_delay {*}$core_clock -min 0 $seq_inputs
set_output_delay {*}$core_clock -max 450 $seq_outputs
set_output_delay {*}$core_clock -min 0 $seq_outputs

# REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 5000 $reg_inputs
set_input_delay {*}$register_clock -min 0 $reg_inputs
set_output_delay {*}$register_clock -max 5000 $reg_outputs
set_output_delay {*}$register_clock -min 0 $reg_outputs

# SCAN
# Chain 7 holds the reg_clk flip-flops, the others the clk flip-flops. In this
# mode the chain ends face the tester at half the core period.
set scan_budget [expr {$clk_period / 2.0}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$register_clock -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# RESETS
# Both reset pins are asynchronous and enter two-flop synchronizers in their own
# domain. Each gets an arrival at its clock's edge so that the path is timed,
# and the bound keeps the first stage within one core period.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# The register handshake crosses through two-flop synchronizers. Address, data
# and read data are held by the handshake, so they only need to settle within
# the synchronizer's two cycles. One core period bounds every crossing path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
