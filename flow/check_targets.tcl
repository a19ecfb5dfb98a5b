# Holds the floorplan and the placed design to the floorplan and scan targets.
# Inputs by environment: FLOORPLAN_DB, PLACE_DB, PINS, TECH_DIR.

set passed 0
set failed 0

proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict [expr {abs($die_width - 2.0 * $die_height) < 0.01}] outline/aspect \
  [format "die %.2f x %.2f um, target 2:1" $die_width $die_height]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($utilization - 48.0) <= 1.0}] outline/utilization \
  [format "%.1f%% of the core at the start of placement, target 48%% within 1 point" $utilization]

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0 && $scan_flops > 0}] scan/replaced \
  "$scan_flops scan flip-flops, $plain_flops without a scan twin"

# PLACED DESIGN
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# SRAM row: flush with the north core edge, mirrored pairs facing a channel
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
verdict [expr {[llength $srams] == 8}] macros/count "[llength $srams] SRAMs"
set index 0
foreach inst $srams {
  set box [$inst getBBox]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  verdict [expr {[$inst getOrient] eq $expected}] macros/orientation/[$inst getName] \
    "[$inst getOrient], expected $expected"
  verdict [expr {[$box yMax] == [$core yMax]}] macros/north/[$inst getName] \
    [format "top edge at %.3f um, core top at %.3f um" [um [$box yMax]] [um [$core yMax]]]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macros/fixed/[$inst getName] \
    [$inst getPlacementStatus]
  incr index
}

# Keep-out of 2 um round each SRAM
set halo [expr {round(2.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keepout [$sram getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keepout/halo "$intruders cells inside the 2 um keep-out of an SRAM"

# Pins: edge, layer and order from the pin file
set die [$block getDieArea]
set order(S) {}
set order(W) {}
set handle [open $::env(PINS)]
set listed 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line name edge layer
  incr listed
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    verdict 0 pins/$name "listed but not a port"
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set pin_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  switch $edge {
    S { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [expr {[$box xMin] + [$box xMax]}] }
    W { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [expr {[$box yMin] + [$box yMax]}] }
    default { set on_edge 0; set position 0 }
  }
  if {!$on_edge || $pin_layer ne $layer} {
    verdict 0 pins/$name "on layer $pin_layer, expected edge $edge and layer $layer"
  }
  lappend order($edge) [list $name $position]
  set in_file($name) 1
}
close $handle
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![info exists in_file([$bterm getName])]} {
    incr misplaced
    puts "  [$bterm getName] is not in the pin file"
  }
}
verdict [expr {$misplaced == 0}] pins/listed "$listed pins in the file, $misplaced ports missing from it"
foreach edge {S W} {
  set positions [lmap pin $order($edge) {lindex $pin 1}]
  verdict [expr {$positions eq [lsort -integer $positions]}] pins/order/$edge \
    "[llength $positions] pins in file order along the edge"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] pins/layers "$high_pins signal pin shapes above M5"

# Routing layers: the technology stops at M7 and the flow routes on M2 to M7
set top_level 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
  }
  if {[$layer getName] in {M8 M9 V7 V8}} {
    verdict 0 layers/[$layer getName] "present in the database's technology"
  }
}
verdict [expr {$top_level == 7}] layers/top "top routing level $top_level, expected 7 (M7)"
set script_layers {}
foreach script [glob flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
      lappend script_layers "[file tail $script]:$low-$high"
      verdict [expr {$low eq "M2" && $high eq "M7"}] layers/[file tail $script] "signals on $low to $high"
    }
  }
  close $handle
}
verdict [expr {[llength $script_layers] > 0}] layers/settings "routing layer settings found: $script_layers"

# Scan chains: traced back from each scan_out through buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  return ""
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set reached_input 0
  set clocks {}
  while {$net ne "NULL" && $length < 100000} {
    if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 &&
        [string match "scan_in*" [[lindex [$net getBTerms] 0] getName]])} {
      set reached_input 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      lappend clocks [clock_port $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  incr chained $length
  verdict [expr {$reached_input && $length > 0}] scan/chain$chain "$length flip-flops from scan_in to scan_out"
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == 7 ? "reg_clk" : "clk"}]
  verdict [expr {$clocks eq $expected}] scan/clock$chain "clocked by $clocks, expected $expected"
}
set placed_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr placed_scan
  }
}
verdict [expr {$chained == $placed_scan}] scan/coverage "$chained of $placed_scan scan flip-flops on a chain"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
