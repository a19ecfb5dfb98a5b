set platform_dir $::env(PLATFORM_DIR)

# MODEL IN A HARNESS
# The harness only wires each pin of the model to a port of the same name.
# The chip reads the early library for min delays and hold checks and the
# late one for max delays and setup checks, and so does this session.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty -max $::env(MODEL_LATE)
read_liberty -min $::env(MODEL_EARLY)
read_verilog $::env(MODEL_HARNESS)
link_design smem_harness

# CONSTRAINTS
# The block's drivers and loads, no derate, and every data input launched by
# both clocks, so that each check arc is found from its own clock.
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
set_input_delay 0 -clock reg_clk -add_delay $data_inputs

# FIGURES
# Outputs are measured again without their load, since the chip may load
# them with anything from nothing to the 4 fF of the constraints.
source [file join [file dirname [info script]] port_timing.tcl]
set start [clock seconds]
set handle [open_figures $::env(PORT_FIGURES)]
set count [write_figures $handle $corner {input output}]
incr count [write_clock_figures $handle $corner]
set_load 0 [all_outputs]
incr count [write_figures $handle $corner output _unloaded]
close $handle
puts "model_timing: $count figures at $corner in [expr {[clock seconds] - $start}] s, written to $::env(PORT_FIGURES)"
