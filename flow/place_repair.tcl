set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_THREADS)

# SLOW CORNER
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# The port drivers named in the constraints are RVT buffers.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_db $build_dir/4_place_global.odb
read_sdc $::env(SDC)
source $flow_dir/spares.tcl

source $tech_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_SRAM DFFHQx4* DFFLQ* ICG* SDF*}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
detailed_placement
settle_spares $build_dir/4_spares.txt
check_placement -verbose

# Buffers from repair join the supply nets.
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == output"]

write_db $build_dir/4_place.odb
