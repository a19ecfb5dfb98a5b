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

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period (41.7
# ps at 833 ps) of the mean register arrival at each corner, and counts the
# scan chain ends among them. The tree stage moves only the registers of the
# functional ports, and the chains are reordered after it, so a chain's end
# can sit on a late leaf. On the extraction, a port register more than 25 ps
# from the mean at either corner moves to the leaf net within 30 um, behind a
# copy of the same clock gate (or none), whose registers lie nearest the mean; the nets
# whose pins changed are routed again below.
proc eco_pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_port_register_pins {} {
  set inputs [get_ports {pe_valid[*] pe_store[*] pe_addr[*] pe_wdata[*] seq_mode[*] seq_base[*] seq_offset[*]
                         seq_stride[*] scan_in[*]}]
  set outputs [get_ports {pe_rdata[*] pe_rvalid[*] seq_stall seq_rindexed scan_out[*]}]
  set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  set pins [dict create]
  foreach register $registers {
    if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# The clock gate above a net, named by its enable and test enable, which all
# copies of one gate share, or the clock port when no gate lies above it.
proc eco_gate_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return "gate [[[$inst findITerm ENA] getNet] getName] [[[$inst findITerm SE] getNet] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The clock port above a net, through buffers and clock gates
proc eco_clock_port {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
}

# Offsets from the mean, slow late and fast early, with the 5% derates out.
proc eco_arrival_offsets {pin mean_slow mean_fast} {
  return [list [expr {[get_property $pin arrival_max_rise] / 1.05 - $mean_slow}] \
               [expr {[get_property $pin arrival_min_rise] / 0.95 - $mean_fast}]]
}

proc eco_port_outliers {limit} {
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  set outliers {}
  foreach pin [eco_port_register_pins] {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    if {[eco_clock_port [$iterm getNet]] ne "clk"} continue
    lassign [eco_arrival_offsets $pin $mean_slow $mean_fast] slow_offset fast_offset
    if {max(abs($slow_offset), abs($fast_offset)) > $limit} {
      lappend outliers [list $pin $slow_offset $fast_offset]
    }
  }
  return $outliers
}

proc eco_port_register_moves {outliers reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set slow 0.0
    set fast 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [eco_arrival_offsets [get_pins [eco_pin_name $iterm]] $mean_slow $mean_fast] slow_offset fast_offset
      set slow [expr {$slow + $slow_offset}]
      set fast [expr {$fast + $fast_offset}]
      incr count
    }
    if {$count == 0} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net [eco_gate_root $net] [expr {$slow / $count}] [expr {$fast / $count}] $x $y]
  }
  set moves {}
  foreach outlier $outliers {
    lassign $outlier pin slow_offset fast_offset
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    set net [$iterm getNet]
    set root [eco_gate_root $net]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost [expr {max(abs($slow_offset), abs($fast_offset))}]
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_root leaf_slow leaf_fast leaf_x leaf_y
      if {$leaf_net eq $net || $leaf_root ne $root} continue
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$distance > $reach} continue
      set cost [expr {max(abs($leaf_slow), abs($leaf_fast)) + 0.25 * $distance}]
      if {$cost < $best_cost} {
        set best $leaf_net
        set best_cost $cost
        set best_offsets [list $leaf_slow $leaf_fast $distance]
      }
    }
    if {$best eq ""} {
      puts [format "  %-48s %6.1f %6.1f ps, no nearer leaf" [get_full_name $pin] $slow_offset $fast_offset]
      continue
    }
    lappend moves [list $iterm $best]
    puts [format "  %-48s %6.1f %6.1f ps, from %s to %s (leaf mean %.1f %.1f ps, %.1f um)" [get_full_name $pin] \
      $slow_offset $fast_offset [$net getName] [$best getName] {*}$best_offsets]
  }
  puts "Port registers to move to another leaf: [llength $moves] of [llength $outliers]"
  return $moves
}

# SCAN CHAIN HEADS
# A chain's first flip-flop is a port register too (scan_in reaches its SI in
# every mode), and the reorder after the tree keeps each chain's last flip-flop
# but not its first. Where the head lies beyond 25 ps of the mean and no leaf
# of its gate is nearer, the nearest flip-flop of the same chain within 8 ps of
# the mean at both corners and within 30 um, neither its end nor a
# synchronizer stage, becomes the head: scan_in's net goes to its SI, its outgoing link to the old head's
# SI, and its incoming link to the SI of the flip-flop after it. Chain length
# and the polarity at scan_out stay as they were.
proc eco_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} break
      error "eco: chain $index has an undriven link"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco: chain $index passes $master ([$inst getName])"
    }
  }
  return [lreverse $flops]
}

proc eco_chain_head_swaps {limit near reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  set swaps {}
  for {set c 0} {$c < 8} {incr c} {
    set chain [eco_chain $c]
    set head [lindex $chain 0]
    set head_iterm [$head findITerm CLK]
    if {[eco_clock_port [$head_iterm getNet]] ne "clk"} continue
    lassign [eco_arrival_offsets [get_pins [eco_pin_name $head_iterm]] $mean_slow $mean_fast] slow fast
    if {max(abs($slow), abs($fast)) <= $limit} continue
    lassign [$head getLocation] hx hy
    set best ""
    set best_distance 1e12
    for {set i 1} {$i < [llength $chain] - 1} {incr i} {
      set inst [lindex $chain $i]
      if {[regexp {sync} [$inst getName]]} continue
      set iterm [$inst findITerm CLK]
      lassign [eco_arrival_offsets [get_pins [eco_pin_name $iterm]] $mean_slow $mean_fast] s f
      if {max(abs($s), abs($f)) > $near} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $hx) + abs($y - $hy)}]
      if {$distance > $reach * $dbu || $distance >= $best_distance} continue
      set best $i
      set best_distance $distance
      set best_offsets [list $s $f]
    }
    if {$best eq ""} {
      puts [format "  chain %d head %s %.1f %.1f ps: no flip-flop of the chain within %.0f ps and %.0f um" $c \
        [$head getName] $slow $fast $near $reach]
      continue
    }
    set new_head [lindex $chain $best]
    set next [lindex $chain [expr {$best + 1}]]
    lappend swaps [list $head $new_head $next]
    puts [format "  chain %d head %s %.1f %.1f ps: %s (%.1f %.1f ps, %.1f um away) becomes the head" $c [$head getName] \
      $slow $fast [$new_head getName] {*}$best_offsets [expr {$best_distance / double($dbu)}]]
  }
  puts "Chain heads to replace: [llength $swaps]"
  return $swaps
}

proc eco_apply_head_swap {swap} {
  lassign $swap head new_head next
  set head_si [$head findITerm SI]
  set new_si [$new_head findITerm SI]
  set next_si [$next findITerm SI]
  set scan_in_net [$head_si getNet]
  set incoming [$new_si getNet]
  set outgoing [$next_si getNet]
  foreach iterm [list $head_si $new_si $next_si] {
    $iterm disconnect
  }
  $new_si connect $scan_in_net
  $head_si connect $outgoing
  $next_si connect $incoming
}

set head_swaps [eco_chain_head_swaps 25.0 8.0 30.0]

set port_outliers [eco_port_outliers 25.0]
puts "Port registers beyond 25 ps of the mean: [llength $port_outliers]"
# A head that leaves the head of its chain is no longer a port register.
set replaced_heads {}
foreach swap $head_swaps {
  lappend replaced_heads [eco_pin_name [[lindex $swap 0] findITerm CLK]]
}
set port_outliers [lmap outlier $port_outliers {
  if {[get_full_name [lindex $outlier 0]] in $replaced_heads} continue
  set outlier
}]
set port_moves [eco_port_register_moves $port_outliers 30.0]

# ECO ROUND
# Repairs start from the extracted parasitics; the nets that they change are
# estimated from their global routes. Setup is repaired to 20 ps, so that a
# rebuild whose tree or routes land a few picoseconds apart still meets it;
# two rebuilds of one commit were seen 7.3 ps apart at the slow corner.
# Nothing is changed when setup keeps that margin and hold, slew and
# capacitance all pass.
set setup_target 20.0
if {$setup_slack < $setup_target || $hold_slack < 0.0 || $electrical > 0 || [llength $port_moves] > 0 || [llength $head_swaps] > 0} {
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
  foreach swap $head_swaps {
    eco_apply_head_swap $swap
  }
  foreach move $port_moves {
    lassign $move iterm leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
  }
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
