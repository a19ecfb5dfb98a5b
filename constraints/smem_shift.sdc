# Scan shift mode: both clocks at 100 MHz from the tester, shift enable high.
# Times in ps, capacitance in fF.

# SPEED GRADE
# The reset and crossing bounds below are one core period of the grade, as in
# functional mode: CLK_PERIOD is 909 (1.1 GHz) or 833 (1.2 GHz), set by
# sign-off as a mode variable and by the flow in the environment.
if {![info exists ::env(CLK_PERIOD)] || $::env(CLK_PERIOD) ni {909 833}} {
  error "CLK_PERIOD must be 909 (1.1 GHz) or 833 (1.2 GHz)"
}
set clk_period $::env(CLK_PERIOD)

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift enable is high in this mode
set_case_analysis 1 [get_ports scan_en]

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

# CORE PORTS
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {pe_valid[*] pe_store[*] pe_addr[*] pe_wdata[*] seq_mode[*] seq_base[*] seq_offset[*] seq_stride[*]}]
set core_outputs [get_ports {pe_rdata[*] pe_rvalid[*] seq_stall seq_rindexed}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 5000 $reg_inputs
set_input_delay {*}$register_clock -min 0 $reg_inputs
set_output_delay {*}$register_clock -max 5000 $reg_outputs
set_output_delay {*}$register_clock -min 0 $reg_outputs

# SCAN
# Chain 7 holds the reg_clk flip-flops, the others the clk flip-flops
set_input_delay {*}$core_clock -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$register_clock -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both reset pins are asynchronous and enter two-flop synchronizers in their own
# domain. Each gets an arrival at its clock's edge so that the path is timed,
# and the bound keeps the first stage within one core period.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# No chain changes clock, and the functional crossings keep their functional
# bound here.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
