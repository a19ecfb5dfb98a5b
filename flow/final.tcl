set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set_thread_count $::env(NUM_THREADS)

# CORNERS
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
}

read_db $build_dir/8_eco.odb

global_connect

# DATABASE, DEF AND NETLISTS
# All of these are written before extraction, which drops the router's patches.
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final_physical.v

write_abstract_lef -bloat_occupied_layers $build_dir/smem.lef

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
read_spef -corner slow $build_dir/9_final.spef
read_spef -corner fast $build_dir/9_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $build_dir/9_final.sdc

# REPORTS
report_design_area
report_cell_usage
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
source [file dirname [info script]]/clock_report.tcl
report_clock_figures
report_clock_drift $build_dir/5_cts_arrivals.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
