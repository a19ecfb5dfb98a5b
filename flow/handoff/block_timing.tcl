set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# LIBRARIES OF ONE CORNER
# As for the timing model, one corner a session.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# BLOCK AS SIGNED OFF
# Derates, drivers and loads are those of the constraints.
read_db $build_dir/9_final.odb
read_spef $build_dir/9_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FIGURES
# Outputs are measured again without their load, since the chip may load
# them with anything from nothing to the 4 fF of the constraints. Reduced
# parasitics keep the load that they were made with, so the extraction is
# read again after the load changes.
source [file join [file dirname [info script]] port_timing.tcl]
set start [clock seconds]
set handle [open_figures $::env(PORT_FIGURES)]
set count [write_figures $handle $corner {input output}]
incr count [write_clock_figures $handle $corner]
set_load 0 [all_outputs]
read_spef $build_dir/9_final.spef
incr count [write_figures $handle $corner output _unloaded]
close $handle
puts "block_timing: $count figures at $corner in [expr {[clock seconds] - $start}] s, written to $::env(PORT_FIGURES)"
