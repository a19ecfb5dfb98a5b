set build_dir $::env(ECO1_DIR)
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

# The patched and routed database, timed on its extraction. The constraints
# follow the parasitics, as in the release's ECO stage, because the port
# budgets count from the register nearest the mean clock arrival.
read_db $build_dir/8_eco_1.odb
source $tech_dir/setRC.tcl
read_spef -corner slow $build_dir/8_eco_1.spef
read_spef -corner fast $build_dir/8_eco_1.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_SRAM DFFHQx4* DFFLQ* ICG* SDF*}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Patched and routed: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set block [ord::get_db_block]
set changed_nets {}
set changed_cells 0

# REPAIR
# As in the release's second ECO round: setup to 20 ps and hold to 10 ps with
# the kit's delay cells, on the extraction, with the nets that change timed on
# their global routes. Nothing changes where setup keeps 20 ps, hold 5 ps, and
# slew and capacitance pass.
set setup_target 20.0
set hold_target 5.0
if {$setup_slack < $setup_target || $hold_slack < $hold_target || $electrical > 0} {
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set pins_before([$net getName]) [lsort $pins]
  }
  set fill_before {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend fill_before [list [$inst getName] [$inst getMaster] [$inst getOrient] $x $y]
    }
  }
  remove_fillers

  global_route -start_incremental
  if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$setup_slack < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
    foreach setup_margin [list $setup_target 0] {
      if {[catch {repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_buffer_percent 2} message]} {
        puts "Hold repair stopped: $message"
      }
    }
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  }
  puts [format "After repair, on estimates for changed nets: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Routed cells whose master is unchanged stay where they are, and only new
  # and resized cells are legalized into free sites.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # FILL RESTORED
  set changed_by_row [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} continue
    incr changed_cells
    set box [$inst getBBox]
    dict lappend changed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $fill_before {
    lassign $entry name master orient x y
    set left $x
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $changed_by_row $y]} {
      foreach span [dict get $changed_by_row $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set fill [odb::dbInst_create $block $master $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr restored
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                    DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  puts "New or resized cells: $changed_cells, fill kept: $restored of [llength $fill_before]"

  # CHANGED NETS
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {![info exists master_before($inst_name)] || $master_before($inst_name) ne [[[$iterm getInst] getMaster] getName]} {
        set touched 1
      }
    }
    set name [$net getName]
    if {$touched || ![info exists pins_before($name)] || $pins_before($name) ne [lsort $pins]} {
      lappend changed_nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  check_placement
}
puts "Nets to route again: [llength $changed_nets]"

set report [open $build_dir/8_eco_changes.txt w]
puts $report "cells $changed_cells"
puts $report "nets [llength $changed_nets]"
close $report

write_db $build_dir/8_eco_placed.odb
