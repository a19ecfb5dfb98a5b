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
# The outline fixed at RTL freeze, which every release keeps.
verdict [expr {abs($die_width - 289.44) < 0.0005 && abs($die_height - 144.72) < 0.0005}] outline/fixed \
  [format "die %.3f x %.3f um, fixed at 289.440 x 144.720 um" $die_width $die_height]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
# The outline was sized for 48% at RETURN_DEPTH 3; a smaller RTL starts lower.
verdict [expr {$utilization <= 49.0}] outline/utilization \
  [format "%.1f%% of the core at the start of placement, at most 49%%" $utilization]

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
      set chain_of([$inst getName]) $chain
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

# SPARE CELLS
# Groups are found by name (spare_N_*) and held together by their tie net.
set spare_limit 30.0
set spare_radius 29.0                  ;# base pitch 2R along the rows, R across
set spare_share {1.0 2.0}
set spare_area_limit 125.0
set spare_group {INVx1 4 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AOI22x1 1 OAI22x1 1
                 AND2x2 1 OR2x2 1 XOR2x2 1 BUFx2 1 TIELOx1 1 SDFHx1 1}
set control_regions {
  registers {^u_regs\.}
  sorter    {^u_sorter\.}
  delivery  {^(slot_|round_|u_sorter\.entry_)}
}

# First ten names for the detail of a verdict
proc first_ten {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [lrange $items 0 9]"
}

set instances 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr instances
  }
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
  set master [$inst getMaster]
  lappend spare_members($group) $inst
  dict incr spare_types($group) [regsub {_ASAP7_75t_L$} [$master getName] ""]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set spare_groups [lsort -integer [array names spare_members]]
set spare_count 0
foreach group $spare_groups {
  incr spare_count [llength $spare_members($group)]
}

# Group centres, the mean of their cells
foreach group $spare_groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $spare_members($group) {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set sum_y [expr {$sum_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
  set count [llength $spare_members($group)]
  set spare_centre($group) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Trimmed register boxes of the control regions, as the flow finds them
foreach {region pattern} $control_regions {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set trim [expr {[llength $xs] / 20}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set control_box($region) [list [lindex $xs $trim] [lindex $ys $trim] [lindex $xs end-$trim] [lindex $ys end-$trim]]
}
proc in_box {point box {margin 0.0}} {
  lassign $point x y
  lassign $box left bottom right top
  expr {$x >= $left - $margin && $x <= $right + $margin && $y >= $bottom - $margin && $y <= $top + $margin}
}

# Cell list of each group
set odd_groups {}
set register_groups 0
foreach group $spare_groups {
  set expected $spare_group
  if {[dict exists $spare_types($group) SDFHx1] && [dict get $spare_types($group) SDFHx1] == 2} {
    foreach {type count} $spare_group {
      if {$type ni {SDFHx1 TIELOx1}} {
        dict set expected $type [expr {3 * $count}]
      }
    }
    dict set expected SDFHx1 2
    incr register_groups
  }
  if {[lsort -stride 2 $spare_types($group)] ne [lsort -stride 2 $expected]} {
    lappend odd_groups $group
  }
}
verdict [expr {[llength $spare_groups] > 0 && [llength $odd_groups] == 0}] spares/groups \
  "[llength $spare_groups] groups, [llength $odd_groups] with another cell list[first_ten $odd_groups]"

foreach {type count} $spare_group {
  set found 0
  foreach group $spare_groups {
    if {[dict exists $spare_types($group) $type]} {
      incr found [dict get $spare_types($group) $type]
    }
  }
  if {$type in {SDFHx1 TIELOx1}} {
    set expected [expr {$count * [llength $spare_groups] + ($type eq "SDFHx1" ? $register_groups : 0)}]
  } else {
    set expected [expr {$count * ([llength $spare_groups] + 2 * $register_groups)}]
  }
  verdict [expr {[llength $spare_groups] > 0 && $found == $expected}] spares/type/$type \
    "$found in [llength $spare_groups] groups, expected $expected ($count a group, three times that in the register block)"
}

set share [expr {100.0 * $spare_count / $instances}]
verdict [expr {$share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1]}] spares/share \
  [format "%d spare cells, %.2f%% of %d instances, target %.0f%% to %.0f%%" $spare_count $share $instances {*}$spare_share]
verdict [expr {$spare_count > 0 && $spare_area <= $spare_area_limit}] spares/area \
  [format "%.1f um2 of spare cells, at most %.0f um2" $spare_area $spare_area_limit]

# Control regions hold their groups at half the base pitch in each direction.
set control_groups {}
foreach {region pattern} $control_regions {
  lassign $control_box($region) left bottom right top
  set needed [expr {max(1, round(($right - $left) / $spare_radius)) * max(1, round(($top - $bottom) / ($spare_radius / 2.0)))}]
  set inside 0
  foreach group $spare_groups {
    if {[in_box $spare_centre($group) $control_box($region)]} {
      incr inside
      if {$group ni $control_groups} {
        lappend control_groups $group
      }
    }
  }
  verdict [expr {$inside >= $needed}] spares/region/$region \
    [format "%d groups in the %.1f x %.1f um box, at least %d" $inside [expr {$right - $left}] [expr {$top - $bottom}] $needed]
}
set base_groups [expr {[llength $spare_groups] - [llength $control_groups]}]
verdict [expr {$base_groups > 0}] spares/region/base "$base_groups groups outside the control regions"

# The reg_clk flops belong to the register block, 2 um either way for legalization.
set misplaced {}
foreach group $spare_groups {
  set has_register_flop [expr {[dict exists $spare_types($group) SDFHx1] && [dict get $spare_types($group) SDFHx1] == 2}]
  if {$has_register_flop && ![in_box $spare_centre($group) $control_box(registers) 2.0] ||
      !$has_register_flop && [in_box $spare_centre($group) $control_box(registers) -2.0]} {
    lappend misplaced $group
  }
}
verdict [expr {$register_groups > 0 && [llength $misplaced] == 0}] spares/register_block \
  "$register_groups groups with a reg_clk flop, [llength $misplaced] on the wrong side of the block's edge[first_ten $misplaced]"

# Distance from every standard cell to the nearest group centre
set farthest -1.0
set far_cell ""
set beyond {}
if {[llength $spare_groups] > 0} {
  set farthest 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
        [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best 1e9
    foreach group $spare_groups {
      lassign $spare_centre($group) u v
      set best [expr {min($best, abs($u - $x) + abs($v - $y))}]
    }
    if {$best > $spare_limit} {
      lappend beyond [$inst getName]
    }
    if {$best > $farthest} {
      set farthest $best
      set far_cell [$inst getName]
    }
  }
}
if {$farthest < 0.0} {
  verdict 0 spares/distance "no spare group to measure from"
} else {
  verdict [expr {$farthest <= $spare_limit}] spares/distance \
    [format "farthest cell %.2f um from a group centre (%s), limit %.1f um, %d cells beyond it%s" $farthest $far_cell \
      $spare_limit [llength $beyond] [first_ten $beyond]]
}

# Ties, open outputs and dont_touch
# A metal change names the spares it took in the files of USED_SPARES (every
# word spare_N_*, commas apart too); their ties and outputs are the change's.
set used_spares {}
if {[info exists ::env(USED_SPARES)]} {
  foreach path $::env(USED_SPARES) {
    set handle [open $path]
    foreach word [split [read $handle] " \t\n,"] {
      if {[regexp {^spare_[0-9]+_} $word] && $word ni $used_spares} {
        lappend used_spares $word
      }
    }
    close $handle
  }
  set unknown {}
  foreach name $used_spares {
    if {![regexp {^spare_([0-9]+)_} $name -> group] || $group ni $spare_groups ||
        [lsearch -exact [lmap inst $spare_members($group) {$inst getName}] $name] < 0} {
      lappend unknown $name
    }
  }
  verdict [expr {[llength $used_spares] > 0 && [llength $unknown] == 0}] spares/used \
    "[llength $used_spares] spares named as taken by a metal change, [llength $unknown] of them not spares[first_ten $unknown]"
}
set gates 0
set flops {}
set untied {}
set driven {}
set touchable {}
foreach group $spare_groups {
  foreach inst $spare_members($group) {
    set master [[$inst getMaster] getName]
    set used [expr {[$inst getName] in $used_spares}]
    if {[string match TIELO* $master]} {
      set net [[$inst findITerm L] getNet]
      if {![$inst isDoNotTouch] || $net eq "NULL" || ![$net isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
      continue
    }
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set inputs [list [$inst findITerm D]]
      if {[$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
    } else {
      incr gates
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && !$used} {
          lappend driven [$inst getName]
        }
      }
      if {![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
    }
    if {$used} {
      set inputs {}
    }
    foreach iterm $inputs {
      set net [$iterm getNet]
      set tie ""
      if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver ne ""} {
          set tie [$driver getInst]
        }
      }
      if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]] ||
          ![regexp "^spare_${group}_" [$tie getName]] || ![string match spare_* [$net getName]]} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {$gates > 0 && [llength $untied] == 0}] spares/ties \
  "$gates spare gates, [llength $untied] spare inputs not on a tie of their own group[first_ten $untied]"
verdict [expr {$gates > 0 && [llength $driven] == 0}] spares/outputs \
  "$gates spare gates, [llength $driven] with a connected output[first_ten $driven]"
verdict [expr {$gates > 0 && [llength $touchable] == 0}] spares/dont_touch \
  "$gates spare gates, [llength $touchable] gates, ties or tie nets without dont_touch or flops with it[first_ten $touchable]"

# Spare flops: own clock through buffers alone, and a link of a chain
proc buffered_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
  return ""
}
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [string match scan_in* [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[[$driver getMTerm] getName] eq "QN"}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$source findITerm A] getNet]
  }
  return 0
}
proc scan_sink {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return 1
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
set wrong_clock {}
set unchained {}
foreach flop $flops {
  set name [$flop getName]
  set clock [expr {[string match *_reg_clk $name] ? "reg_clk" : "clk"}]
  if {[buffered_root [$flop findITerm CLK]] ne $clock} {
    lappend wrong_clock $name
  }
  set chain_clock ""
  if {[info exists chain_of($name)]} {
    set chain_clock [expr {$chain_of($name) == 7 ? "reg_clk" : "clk"}]
  }
  if {$chain_clock ne $clock || ![scan_source $flop] || ![scan_sink $flop]} {
    lappend unchained $name
  }
}
verdict [expr {[llength $flops] > 0 && [llength $wrong_clock] == 0}] spares/clock \
  "[llength $flops] spare flops, [llength $wrong_clock] not on their own clock port through buffers alone[first_ten $wrong_clock]"
verdict [expr {[llength $flops] > 0 && [llength $unchained] == 0}] spares/scan \
  "[llength $flops] spare flops, [llength $unchained] off a chain of their clock[first_ten $unchained]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
