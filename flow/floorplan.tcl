set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set arrangement $::env(FLOORPLAN)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_THREADS)

# LIBRARIES AND NETLIST
read_lef [lindex [glob $tech_dir/*.lef] 0]
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_verilog $build_dir/1_synth.v
link_design smem

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Cell area is counted as after scan replacement, so each DFFHQN counts as its SDFH.
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed (plan, RTL freeze and fixed outline): a 2:1 die of
# 289.44 x 144.72 um with a core margin of 2.16 um, a multiple of 2.16 um that
# keeps rows (0.27), sites (0.054) and the SRAM pin pitch on M4 (0.048) aligned
# with the north core edge. The cell area only sets the starting utilization.
set margin 2.16
set die_height 144.72
set die_width [expr {2.0 * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts "Outline"
puts [format "  flops (scan)            %8d" $flops]
puts [format "  cell area after scan    %10.1f um2" $cell_area]
puts [format "  SRAM area               %10.1f um2" $sram_area]
puts [format "  die                     %8.2f x %.2f um" $die_width $die_height]
puts [format "  core                    %8.2f x %.2f um" $core_width $core_height]
puts [format "  starting utilization    %8.1f %%" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $tech_dir/make_tracks.tcl

# SRAM ROW
# Banks 2k and 2k+1 face each other across a shared channel: the west copy is
# mirrored so that its pins, on the left edge of the abstract, face east.
set channel 24.0
set sram_width 16.72
set sram_height 84.0
set pair_width [expr {2.0 * $sram_width + $channel}]
set core_left $margin
set core_top [expr {$die_height - $margin}]
set spare [expr {$core_width - 4.0 * $pair_width}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $srams]"
}

# A spreads the pairs at an even pitch. B keeps the same end gap as A but
# pushes two pairs against each end, which leaves the centre open to full height.
set end_gap [expr {$spare / 8.0}]
switch $arrangement {
  A {
    set pitch [expr {$core_width / 4.0}]
    set pair_left [list]
    for {set k 0} {$k < 4} {incr k} {
      lappend pair_left [expr {$core_left + $end_gap + $k * $pitch}]
    }
  }
  B {
    set west [expr {$core_left + $end_gap}]
    set east [expr {$core_left + $core_width - $end_gap - 2.0 * $pair_width}]
    set pair_left [list $west [expr {$west + $pair_width}] $east [expr {$east + $pair_width}]]
  }
  default {
    error "FLOORPLAN must be A or B, not $arrangement"
  }
}

set sram_y [expr {$core_top - $sram_height}]
set right_edge 0.0
for {set k 0} {$k < 4} {incr k} {
  set x [expr {ceil(max([lindex $pair_left $k], $right_edge) / 0.054) * 0.054}]
  place_macro -macro_name [lindex $srams [expr {2 * $k}]] -location [list $x $sram_y] -orientation MY
  set x [expr {ceil(($x + $sram_width + $channel) / 0.054) * 0.054}]
  place_macro -macro_name [lindex $srams [expr {2 * $k + 1}]] -location [list $x $sram_y] -orientation R0
  set right_edge [expr {$x + $sram_width}]
}

foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "  %-40s %-3s x %7.2f .. %7.2f  y %7.2f .. %7.2f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ROWS AND TAPS
# tapcell cuts the rows 2 um round each SRAM; that cut is the halo.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# PINS
set pin_file $flow_dir/pins/smem.pins
set south {}
set west {}
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line name edge layer
  if {[$block findBTerm $name] eq "NULL"} {
    error "$pin_file lists $name, which smem does not have"
  }
  set pin_edge($name) $edge
  if {$edge eq "S"} {
    lappend south [list $name $layer]
  } else {
    lappend west [list $name $layer]
  }
}
close $handle

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![info exists pin_edge([$bterm getName])]} {
    error "port [$bterm getName] has no entry in $pin_file"
  }
}

# Pins are snapped to their tracks, one message each.
suppress_message PPL 70
set pin_length 0.2
set south_pitch [expr {$core_width / [llength $south]}]
set i 0
foreach pin $south {
  lassign $pin name layer
  set width [[[$db getTech] findLayer $layer] getWidth]
  set x [expr {$core_left + ($i + 0.5) * $south_pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size [list [expr {$width / double($dbu)}] $pin_length] -force_to_die_boundary
  incr i
}

# West pins keep a fixed pitch and are centred on the two clocks, which puts
# clk and reg_clk at mid-height.
set west_pitch 0.96
set west_names [lmap pin $west {lindex $pin 0}]
set centre [expr {([lsearch $west_names clk] + [lsearch $west_names reg_clk]) / 2.0}]
set i 0
foreach pin $west {
  lassign $pin name layer
  set width [[[$db getTech] findLayer $layer] getWidth]
  set y [expr {$die_height / 2.0 + ($i - $centre) * $west_pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] \
    -pin_size [list $pin_length [expr {$width / double($dbu)}]] -force_to_die_boundary
  incr i
}
puts [format "Pins: %d south at %.3f um, %d west at %.3f um" \
  [llength $south] $south_pitch [llength $west] $west_pitch]

# SCAN REPLACEMENT
source $flow_dir/scan_replace.tcl

# WIRING DEMAND AGAINST TRACK SUPPLY
# Supply is every horizontal track on M2, M4 and M6 that crosses the cut inside
# the core and is not covered by an SRAM obstruction on its layer. Power straps
# are not yet subtracted.
set sram_boxes {}
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [lsort -unique $layers] $name [$inst getOrient]]
}

proc track_supply {x layer_name} {
  global block margin dbu die_height sram_boxes
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set bottom [expr {round($margin * $dbu)}]
  set top [expr {round(($die_height - $margin) * $dbu)}]
  set blocked {}
  foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1 layers
    if {$x > $x0 && $x < $x1 && $layer_name in $layers} {
      lappend blocked [list $y0 $y1]
    }
  }
  set count 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < $bottom || $y > $top} continue
    set free 1
    foreach span $blocked {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

# Demand counts the omega buses only: 138 forward and 129 return bits per link.
# Forward stage 1 takes its links from the lanes' pins and stage 3 sits in the
# channel of its bank pair; stages 1 and 2 are put at the mean of their
# neighbours. The return network retraces the forward links, so both share one span.
set link_bits [expr {138 + 129}]
proc rotr {j} { expr {(($j >> 1) | (($j & 1) << 2)) & 7} }

foreach pin $south {
  set name [lindex $pin 0]
  set lane -1
  if {[regexp {^pe_(valid|store|rvalid)\[([0-9]+)\]$} $name -> field bit]} {
    set lane $bit
  } elseif {[regexp {^pe_addr\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 11}]
  } elseif {[regexp {^pe_[rw]data\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 128}]
  }
  if {$lane < 0} continue
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend lane_pins($lane) [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
for {set p 0} {$p < 8} {incr p} {
  set total 0.0
  foreach x $lane_pins($p) { set total [expr {$total + $x}] }
  set lane_x($p) [expr {$total / [llength $lane_pins($p)]}]
}

for {set k 0} {$k < 4} {incr k} {
  set edges {}
  foreach b [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
    set box [[[$block findInst [lindex $srams $b]] findITerm clk] getBBox]
    lappend edges [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set switch_x(3,$k) [expr {([lindex $edges 0] + [lindex $edges 1]) / 2.0}]
  set switch_x(1,$k) [expr {$die_width * $dbu / 2.0}]
  set switch_x(2,$k) [expr {$die_width * $dbu / 2.0}]
}

# link j of stage s runs from its source into switch j/2 of stage s
proc link_source {s j} {
  global lane_x switch_x
  if {$s == 1} {
    return $lane_x([rotr $j])
  }
  return $switch_x([expr {$s - 1}],[expr {[rotr $j] >> 1}])
}

for {set iteration 0} {$iteration < 50} {incr iteration} {
  foreach s {1 2} {
    for {set k 0} {$k < 4} {incr k} {
      set neighbours [list [link_source $s [expr {2 * $k}]] [link_source $s [expr {2 * $k + 1}]]]
      for {set j 0} {$j < 8} {incr j} {
        if {[rotr $j] >> 1 == $k} {
          lappend neighbours $switch_x([expr {$s + 1}],[expr {$j >> 1}])
        }
      }
      set total 0.0
      foreach x $neighbours { set total [expr {$total + $x}] }
      set switch_x($s,$k) [expr {$total / [llength $neighbours]}]
    }
  }
}

set links {}
foreach s {1 2 3} {
  for {set j 0} {$j < 8} {incr j} {
    set from [link_source $s $j]
    set to $switch_x($s,[expr {$j >> 1}])
    lappend links [list [expr {min($from, $to)}] [expr {max($from, $to)}]]
  }
}

proc bus_demand {x} {
  global links link_bits
  set bits 0
  foreach link $links {
    if {$x > [lindex $link 0] && $x < [lindex $link 1]} {
      incr bits $link_bits
    }
  }
  return $bits
}

# one cut through the middle of every SRAM, channel and gap, west to east
set columns {}
set previous [expr {round($margin * $dbu)}]
set previous_orient ""
foreach box [lsort -integer -index 0 $sram_boxes] {
  lassign $box x0 y0 x1 y1 layers name orient
  if {$x0 - $previous > 2 * $dbu} {
    set kind [expr {$previous_orient eq "MY" && $orient eq "R0" ? "channel" : "gap"}]
    lappend columns [list $kind $previous $x0]
  }
  lappend columns [list $name $x0 $x1]
  set previous $x1
  set previous_orient $orient
}
set core_right [expr {round(($die_width - $margin) * $dbu)}]
if {$core_right - $previous > 2 * $dbu} {
  lappend columns [list gap $previous $core_right]
}

puts "Horizontal wiring at vertical cuts through the SRAM row"
puts [format "  %-34s %8s %6s %6s %6s %7s %7s %6s" column x_um M2 M4 M6 supply demand ratio]
foreach column $columns {
  lassign $column kind x0 x1
  set x [expr {($x0 + $x1) / 2}]
  set supply 0
  set counts {}
  foreach layer {M2 M4 M6} {
    set tracks [track_supply $x $layer]
    lappend counts $tracks
    incr supply $tracks
  }
  set demand [bus_demand $x]
  puts [format "  %-34s %8.2f %6d %6d %6d %7d %7d %6.2f" $kind [expr {$x / double($dbu)}] \
    {*}$counts $supply $demand [expr {double($demand) / $supply}]]
}

write_db $build_dir/2_floorplan.odb
