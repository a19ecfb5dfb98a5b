set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# One corner in the session, so that the other's delays cannot mix in.
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_db $::env(ECO1_DIR)/9_final.odb
read_spef $::env(ECO1_DIR)/9_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc pin_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# NEW REGISTERS ON THEIR LEAVES
# Late and early arrival at each new register's clock pin against the other
# registers on its leaf net, and its neighbours in the scan chain.
set handle [open $::env(ECO1_PATCH)]
set names {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {[lindex $line 0] eq "register"} {
    lappend names [lindex $line 1]
  }
}
close $handle
puts [format "%-28s %-18s %8s %8s %8s %8s %8s   %s" register "leaf net" late early "leaf min" "leaf mean" "leaf max" "scan chain"]
foreach name $names {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "clock report: no register $name"
  }
  set clock [[$inst findITerm CLK] getNet]
  set own [get_pins [pin_name [$inst findITerm CLK]]]
  set arrivals {}
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend arrivals [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set previous [[[[$inst findITerm SI] getNet] getFirstOutput] getInst]
  set next {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next [[$iterm getInst] getName]
    }
  }
  puts [format "%-28s %-18s %8.1f %8.1f %8.1f %8.1f %8.1f   after %s, before %s (%d registers on the leaf)" \
    $name [$clock getName] [get_property $own arrival_max_rise] [get_property $own arrival_min_rise] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [$previous getName] [join $next] [llength $arrivals]]
}
