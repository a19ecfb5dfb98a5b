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

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO 2: no instance $name in the database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# START STATE
proc record_start {} {
  global start pins_before
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    set start([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set pins_before([$net getName]) [lsort $pins]
  }
}

# SPARE CELLS
# A spare is found by its connections, not its name: a gate whose every input
# lies on a TIELO net and whose output is open, or a scan flop whose D lies on
# one. Each flop's clock is traced back through buffers and inverters to its
# port, and one behind a clock gate is not taken.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Free spares of each gate type, and free spare flops by clock port
proc free_spares {} {
  set free_gates [dict create]
  set free_flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_L$} [$master getName] -> type]} continue
    if {$type eq "SDFHx1"} {
      if {![tie_net [[$inst findITerm D] getNet]]} continue
      set port [clock_port [[$inst findITerm CLK] getNet]]
      if {$port ne ""} {
        dict lappend free_flops $port $inst
      }
      continue
    }
    set is_spare 1
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
        if {![tie_net [$iterm getNet]]} {
          set is_spare 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set is_spare 0
      }
    }
    if {$is_spare && $inputs} {
      dict lappend free_gates $type $inst
    }
  }
  dict for {type insts} $free_gates {
    puts "Free spares: $type [llength $insts]"
  }
  dict for {port insts} $free_flops {
    puts "Free spare flops on $port: [llength $insts]"
  }
  list $free_gates $free_flops
}

proc nearest {candidates point} {
  set best ""
  set best_distance 1e18
  foreach inst $candidates {
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# Spare gates and tie nets are dont_touch, and stay so once the ties are cut.
set held_nets [dict create]
proc cut_tie {iterm} {
  global held_nets
  set net [$iterm getNet]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set held_nets [$net getName] $net
  }
  $iterm disconnect
}

proc hold_nets {} {
  global held_nets
  dict for {name net} $held_nets {
    $net setDoNotTouch 1
  }
}

# Layers of a net's wires among those given
proc wire_layers {net layers} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      if {$layer in $layers && $layer ni $found} {
        lappend found $layer
      }
    }
  }
  rename $decoder ""
  return $found
}

# NO CELL CHANGED, CHANGED NETS
# No cell may be added, removed, moved or resized. A net whose pins changed
# loses its wires and is routed again; every other wire stays.
proc finish_edit {eco_dir} {
  global start pins_before
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![info exists start($name)]} {
      puts "Cell added: $name"
      incr changed
    } elseif {[list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] ne $start($name)} {
      puts "Cell changed: $name"
      incr changed
    }
  }
  if {$changed || [llength [$block getInsts]] != [array size start]} {
    error "ECO 2: $changed cells added, moved or resized, or cells removed"
  }

  set changed_nets {}
  set upper_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [lsort $pins]} {
      lappend changed_nets $name
      if {[$net getWire] ne "NULL"} {
        if {[llength [wire_layers $net {M6 M7}]]} {
          lappend upper_nets $name
        }
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "Nets to route again: [llength $changed_nets]"
  puts "Of them with wires on M6 or M7: [llength $upper_nets] [join $upper_nets]"

  global_route -end_incremental

  set report [open $eco_dir/8_eco_changes.txt w]
  puts $report "cells 0"
  puts $report "nets [llength $changed_nets]"
  puts $report "removed 0"
  close $report
  set report [open $eco_dir/8_eco_nets.txt w]
  puts $report [join $changed_nets "\n"]
  close $report
}
