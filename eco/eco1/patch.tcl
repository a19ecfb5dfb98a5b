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

read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Synthesis names such as u_regs.read_hold[0]_reg are stored with their
# brackets escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO 1: no instance $name in the database"
  }
  return $inst
}

proc sequential {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]
}

# CLOCK CELLS BACK TO LVT
# Release 3.0's Vt step put two buffers of the clock network in RVT, because
# it knew clock cells only by the names that the tree builder gives. The
# network is traced here from the clock ports through every cell up to the
# registers' and macros' clock pins, and each RVT cell on it goes back to LVT.
# The twins share footprint and pins, so their wires stay.
set clock_nets {}
foreach name {clk reg_clk} {
  lappend clock_nets [[$block findBTerm $name] getNet]
}
set clock_cells [dict create]
set visited [dict create]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|fakeram)} $master]} continue
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    dict set clock_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
set clock_lvt 0
dict for {name inst} $clock_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    puts "Clock cell back to LVT: $name ($master)"
    incr clock_lvt
  }
}
puts "Clock network: [dict size $clock_cells] cells, $clock_lvt taken back to LVT"

# START STATE
# What the start database holds, for the change list at the end.
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place_before([$inst getName]) [list $x $y [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set pins_before([$net getName]) [lsort $pins]
}

# Fill comes out for the new cells, and is put back where none lands.
set fill_before {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend fill_before [list [$inst getName] [$inst getMaster] [$inst getOrient] $x $y]
  }
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# PATCH
# Each line of the patch is a Tcl list: the changed registers, the new
# registers and gates, and every pin of theirs with the net it takes. A net of
# the patched netlist becomes a new net; an output of a register that the
# database holds is found by the register's name.
set handle [open $::env(ECO1_PATCH)]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set changed_registers {}
set new_registers {}
set new_cells {}
foreach line $lines {
  switch [lindex $line 0] {
    changed {
      lappend changed_registers [lindex $line 1]
    }
    register {
      lassign $line - name type
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $type -> drive vt]} {
        error "ECO 1: no scan twin for $type"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
      lappend new_registers $inst
      lappend new_cells $inst
    }
    cell {
      lassign $line - name type
      set inst [odb::dbInst_create $block [$db findMaster $type] eco1[string trim $name _]]
      set copied($name) $inst
      lappend new_cells $inst
    }
  }
}

proc patch_net {kind args} {
  global copied block
  switch $kind {
    net {
      set name eco1_net_[lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    output {
      lassign $args name pin
      set inst [expr {[info exists copied($name)] ? $copied($name) : [find_inst $name]}]
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block eco1_net_[string map {[ "" ] "" . _} $name]_$pin]
      }
      return [$iterm getNet]
    }
    default {
      error "ECO 1: the patch takes a $kind, which this script does not connect"
    }
  }
}

set replaced_nets {}
foreach line $lines {
  if {[lindex $line 0] ne "connect"} continue
  lassign $line - name pin kind
  set net [patch_net $kind {*}[lrange $line 4 end]]
  set inst [expr {[info exists copied($name)] ? $copied($name) : [find_inst $name]}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO 1: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
    lappend replaced_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}
puts "Patch: [llength $changed_registers] registers take new logic, [llength $new_registers] new registers, [expr {[llength $new_cells] - [llength $new_registers]}] new gates"

# DEAD LOGIC
# The logic that fed the changed registers alone is removed, gate by gate back
# from the nets they let go. Registers, macros and clock cells stay.
set removed {}
set nets [lmap net $replaced_nets {$net getName}]
while {[llength $nets]} {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [sequential $driver] || [dict exists $clock_cells [$driver getName]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "Dead gates removed: [llength $removed]"
foreach entry $removed {
  puts "  $entry"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PLACEMENT TARGETS
# Each new cell goes to the mean of the pins that it connects to, with the
# placed cells fixed and new ones moved in turn until the targets settle.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc placed_neighbours {inst} {
  global new_names target
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $new_names [$neighbour getName]]} {
        if {[info exists target([$neighbour getName])]} {
          lappend points $target([$neighbour getName])
        }
      } else {
        lappend points [center $neighbour]
      }
    }
  }
  return $points
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set points [placed_neighbours $inst]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set target([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# SCAN AND CLOCK OF THE NEW REGISTERS
# A new register joins the chain just after a neighbour on an ungated leaf of
# the core clock: it takes the neighbour's clock net and scan enable, the net
# that fed the next register's SI, and that register's SI takes its output.
# The neighbour is the nearest such register to the new one's target.
proc ungated_core_clock {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc next_scan_pin {net} {
  # The register whose SI the chain link from this net reaches, through any
  # delay cells on the link.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_pin [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

foreach inst $new_registers {
  lassign $target([$inst getName]) x y
  set best ""
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {![regexp {^SDF} [[$other getMaster] getName]] || [dict exists $new_names [$other getName]]} continue
    lassign [center $other] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance >= $best_distance} continue
    if {![ungated_core_clock [[$other findITerm CLK] getNet]]} continue
    if {[next_scan_pin [[$other findITerm QN] getNet]] eq ""} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "ECO 1: no neighbour on an ungated core clock leaf for [$inst getName]"
  }
  set next [next_scan_pin [[$best findITerm QN] getNet]]
  set link [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts [format "Scan and clock: %s after %s, before %s, clock net %s, %.1f um from it" [$inst getName] \
    [$best getName] [[$next getInst] getName] [[[$best findITerm CLK] getNet] getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# LEGALIZATION
# New cells start at their targets, and only they move: every start cell is
# held firm while the detailed placer finds them free sites.
foreach inst $new_cells {
  if {![info exists target([$inst getName])]} {
    error "ECO 1: no placement target for [$inst getName]"
  }
  lassign $target([$inst getName]) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_cells {
  lassign $target([$inst getName]) x y
  lassign [center $inst] cx cy
  set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "New cells legalized, the farthest %.1f um from its target" [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# The new and changed nets get global routes, which guide the router.
global_route -end_incremental

# FILL RESTORED
set changed_by_row [dict create]
foreach inst $new_cells {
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
# The placer wants fill of every Vt that the rows hold, and RVT came in with
# release 3.0's Vt step.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
puts "Fill kept: $restored of [llength $fill_before]"

# CHECK
set start_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {[list $x $y [$inst getOrient]] ne $place_before($name)} {
    incr start_moved
    puts "Start cell moved: $name"
  }
}
if {$start_moved} {
  error "ECO 1: $start_moved start cells moved"
}
check_placement

# CHANGED NETS
# A net whose pins changed, or that reaches a new or resized cell, loses its
# wires and is routed again; every other wire stays.
set changed_nets {}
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
puts "Nets to route again: [llength $changed_nets]"

set report [open $build_dir/8_eco_changes.txt w]
puts $report "cells [llength $new_cells]"
puts $report "nets [llength $changed_nets]"
puts $report "removed [llength $removed]"
close $report

write_db $build_dir/8_eco_placed.odb
