set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set_thread_count $::env(NUM_THREADS)

# CORNERS
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
}

read_db $build_dir/6_groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL
# Fill goes in ahead of detailed routing, so that the router sees it; decap
# added after routing can break spacing to the wires.
# Each Vt has fill of its own, since the implant must match its neighbours.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/7_route_drc.rpt -output_maze $build_dir/7_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

check_antennas
report_design_area

# The database goes out before extraction, which drops the router's patches.
write_db $build_dir/7_route.odb

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
