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

# ROUNDS
# The first round starts from the detailed route. The second starts from the
# first round's routed database and its extraction, so that what its repairs
# see is what sign-off times; it changes nothing where slack, slew and
# capacitance all pass.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "7_route" : "8_eco_1"}]
puts "ECO round $round from $input"
read_db $build_dir/$input.odb

# Nets that the ECO changes get estimates; the rest keep the extracted values.
source $tech_dir/setRC.tcl
read_spef -corner slow $build_dir/$input.spef
read_spef -corner fast $build_dir/$input.spef

# The constraints follow the parasitics, because the port budgets count from
# the register nearest the mean clock arrival at the time they are read. Read
# before them, they took one 18 ps earlier than sign-off's, and the ECO
# repaired input paths 18 ps short of its target.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_SRAM DFFHQx4* DFFLQ* ICG* SDF*}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Before the ECO: setup %.1f ps, hold %.1f ps, %d failing endpoints, %d slew and capacitance violations" \
  $setup_slack $hold_slack $misses $electrical]

set block [ord::get_db_block]
set changed_nets {}
set changed_cells 0

# EXTRACTED SLEW
# The repairs below time the nets that they look at from global routes. There
# a scan flop's output running 42 um to its far load read within the limit,
# while the extraction gave 379 ps at SS against 320 ps (run signoff-seventh,
# where sign-off failed on it). The drivers of nets that miss the slew limit on
# the extraction are noted here and taken one drive strength up below.
proc extracted_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

proc stronger_master {name} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name match stem drive suffix]} {
    return ""
  }
  for {set next [expr {$drive + 1}]} {$next <= 4} {incr next} {
    if {[[ord::get_db] findMaster $stem$next$suffix] ne "NULL"} {
      return $stem$next$suffix
    }
  }
  return ""
}
set slew_drivers [extracted_slew_drivers]
puts "Drivers of nets over the slew limit on the extraction: [llength $slew_drivers]"

# ECO ROUND
# Repairs start from the extracted parasitics; the nets that they change are
# estimated from their global routes. Setup is repaired to 20 ps, so that a
# rebuild whose tree or routes land a few picoseconds apart still meets it;
# two rebuilds of one commit were seen 7.3 ps apart at the slow corner.
# Nothing is changed when setup keeps that margin and hold, slew and
# capacitance all pass.
set setup_target 20.0
if {$setup_slack < $setup_target || $hold_slack < 0.0 || $electrical > 0} {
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

  # Fill is kept where no new or resized cell lands, so that unchanged cells
  # keep their neighbours and the routed cells around them stay as they were.
  set fill_before {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend fill_before [list [$inst getName] [$inst getMaster] [$inst getOrient] $x $y]
    }
  }
  remove_fillers

  global_route -start_incremental
  foreach name $slew_drivers {
    set master [get_property [get_cells $name] ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      puts "  $name ($master): no stronger cell, left to repair_design"
      continue
    }
    replace_cell [get_cells $name] $stronger
    puts "  $name: $master -> $stronger"
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_target

  # Hold is repaired with 10 ps to spare, since the nets it changes are timed
  # on global-route estimates until they are routed. Buffers can land away from
  # their driver, so slew is repaired once more after them. In the second
  # round that repair stopped with RSZ-0074 (no global route to all pins of a
  # net that the first round had added); there the hold buffers, at most a few
  # dozen, are left to the extraction's slew report and to sign-off.
  # As in the tree stage, hold buffers go first where setup keeps its target.
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  foreach setup_margin [list $setup_target 0] {
    if {[catch {repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_buffer_percent 2} message]} {
      puts "Hold repair stopped: $message"
    }
  }
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  if {$round == 1} {
    repair_design -slew_margin 10 -cap_margin 10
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
  puts "Cells held in place: [llength $held]"
  global_route -end_incremental

  # CHANGED CELLS
  set changed_by_row [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} continue
    incr changed_cells
    set box [$inst getBBox]
    dict lappend changed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # FILL RESTORED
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

  # The placer keeps the rows it read at its last call, so without this pass
  # the new fill would be laid over the restored fill. Nothing moves in it.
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
                    DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  puts "New or resized cells: $changed_cells, fill kept: $restored of [llength $fill_before]"

  # CHANGED NETS
  # A net whose pins changed, or that reaches a new or resized cell, loses its
  # wires and is routed again; every other wire stays.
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
