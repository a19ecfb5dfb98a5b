set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

# One corner in the session, so that the other's delays cannot mix in.
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_db $::env(CHECK_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc quantile {sorted fraction} {
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# MEAN ARRIVAL
# Midway between early and late at each register, as the port budgets count it.
set mean [mean_clock_arrival clk]
puts [format "corner %s: clk mean register arrival %.1f ps, reg_clk %.1f ps" $corner $mean [mean_clock_arrival reg_clk]]

# REGISTERS
set offsets {}
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins [pin_name $clock_pin]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || [string match *INF* "$late $early"]} continue
  lappend arrivals [expr {($late + $early) / 2.0}]
  incr registers
}
set arrivals [lsort -real $arrivals]
puts [format "registers: %d, arrival min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps (both clocks)" \
  $registers [lindex $arrivals 0] [quantile $arrivals 0.1] [quantile $arrivals 0.5] [quantile $arrivals 0.9] \
  [lindex $arrivals end]]

# SRAM CLOCKS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [get_pins [pin_name [$inst findITerm clk]]]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  puts [format "sram %-40s lead %.1f ps" [get_full_name $pin] [expr {$mean - $arrival}]]
}

# CLOCK CELLS
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clkbuf_(trunk|top|free|gated)} $name -> kind]} {
    dict incr counts $kind
  } elseif {[string match clock_delay_* $name]} {
    dict incr counts delay
  } elseif {[string match ICG* $master]} {
    dict incr counts gate
  } elseif {[string match hold* $name]} {
    dict incr counts hold
  }
}
puts "clock cells: $counts"
foreach inst [$block getInsts] {
  if {![string match clkbuf_trunk_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set pin [get_pins [string map {\\ ""} [$inst getName]]/Y]
  puts [format "trunk %-22s at %6.1f %6.1f um, output %.1f ps late" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property $pin arrival_max_rise]]
}
report_clock_skew
