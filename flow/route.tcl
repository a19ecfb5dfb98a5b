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

read_db $build_dir/5_cts.odb

source $tech_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# The constraints follow the parasitics, because the port budgets count from
# the register nearest the mean clock arrival at the time they are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_SRAM DFFHQx4* DFFLQ* ICG* SDF*}

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow left after the
# congestion iterations, so detailed routing never starts from an overflowed route.
# Layers are assigned by resistance. Without it, leaf arrivals moved from the
# tree stage's estimate by +2 to +90 ps (spread 87.8 ps): over the SRAM row and
# the south band clock nets took long runs on the thin lower layers. With it,
# on the same tree database, they moved by -9.7 to +13.0 ps (spread 22.7 ps),
# setup before repair went from -27.4 to -2.9 ps and hold from -55.0 to
# -8.8 ps, with 2% less wire and no overflow.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose -resistance_aware \
  -congestion_report_file $build_dir/6_groute_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source [file dirname [info script]]/clock_report.tcl
report_clock_drift $build_dir/5_cts_arrivals.txt

# REPAIR ON ROUTED PARASITICS
# After detailed routing the extracted slews came out up to a quarter above
# these estimates and setup up to 40 ps below, so slew and setup are repaired
# with that margin. Hold is repaired in full here, because the arrivals of the
# gated branches move by up to 70 ps from the placement estimate.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 30 -repair_tns 100

# As in the tree stage, hold buffers go first where setup keeps 60 ps.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -setup_margin 60
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# Hold buffers can land away from their driver, so slew is repaired once more.
repair_design -slew_margin 25 -cap_margin 20
detailed_placement
global_route -end_incremental

# ANTENNAS
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas
}

global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

write_db $build_dir/6_groute.odb
