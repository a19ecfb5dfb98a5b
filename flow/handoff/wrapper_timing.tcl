set platform_dir $::env(PLATFORM_DIR)

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set view $::env(WRAPPER_VIEW)

# MODEL AND ARRAY REGISTER
# The models carry the block's derates and get none here.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty -max $::env(MODEL_LATE)
read_liberty -min $::env(MODEL_EARLY)
read_verilog $::env(WRAPPER_NETLIST)
link_design smem_wrapper
read_sdc $::env(WRAPPER_SDC)

# HOLD AT THE ARRAY REGISTER
# The required time of each data edge is kept, so that the block's own
# earliest output can be held against the same check.
report_checks -path_delay min -to [get_pins stall_capture/D] -format full_clock_expanded -digits 2
set handle [open $::env(WRAPPER_RESULT) a]
foreach rf {rise fall} {
  set end [lindex [find_timing_paths -path_delay min -${rf}_to [get_pins stall_capture/D]] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    error "no hold check at stall_capture/D for a $rf"
  }
  set slack [format %.2f [expr {[$end slack] * 1e12}]]
  set required [format %.2f [expr {[$end data_required_time] * 1e12}]]
  puts $handle "$corner $view $rf $slack $required"
  puts "wrapper_timing: $corner $view $rf hold slack $slack ps, required $required ps at stall_capture/D"
}
close $handle
