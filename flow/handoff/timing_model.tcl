set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# One corner a session: with both corners loaded, the fast view would take
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

read_db $build_dir/9_final.odb
read_spef $build_dir/9_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The port driver would be counted into every arc of the model, so inputs
# are taken as ideal. This model sets derates aside and gives one
# clock-to-output table, from the latest path, so it is only the starting
# point of the early and late models.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name smem_$corner -cell_name smem $::env(MODEL_RAW)
