set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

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

read_db $build_dir/9_final.odb
read_spef -corner slow $build_dir/9_final.spef
read_spef -corner fast $build_dir/9_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SRAM CLOCK LEAD
# Lead of each SRAM clock pin on the mean register arrival, with the derates
# taken out as at the tree stage, and the worst slack into and out of the SRAM.
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts [format "Mean register arrival: %.1f ps slow, %.1f ps fast" $mean_slow $mean_fast]
proc worst_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

puts [format "%-34s %8s %8s %10s %10s %10s" SRAM "lead SS" "lead FF" "setup in" "hold in" "setup out"]
foreach sram [get_cells -hierarchical *u_macro] {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/clk]
  set inputs [get_pins [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]]
  set outputs [get_pins $name/rd_out*]
  puts [format "%-34s %8.1f %8.1f %10.1f %10.1f %10.1f" $name \
    [expr {$mean_slow - [get_property $clock_pin arrival_max_rise] / 1.05}] \
    [expr {$mean_fast - [get_property $clock_pin arrival_min_rise] / 0.95}] \
    [worst_slack $inputs slack_max] [worst_slack $inputs slack_min] [worst_slack $outputs slack_max]]
}
