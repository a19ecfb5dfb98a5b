set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set_thread_count $::env(NUM_THREADS)

# CORNERS
# The SRAM has one typical view, which serves both corners.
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

read_db $build_dir/4_place.odb
read_sdc $::env(SDC)

source $tech_dir/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um; the trees run on M5 at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_SRAM DFFHQx4* DFFLQ* ICG* SDF*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file dirname [info script]]

# PORT BUFFERS
# Every data, reset and scan port meets one buffer at its pin, so the block
# shows integration one known load and drive per port. The clock ports keep
# their trees.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# SRAM CLOCK GATES
# Each SRAM has a clock gate of its own. The gates join the tree as sinks, and
# are hung at an earlier point of it once the branches are balanced.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      lappend sram_gates [list $gate $inst]
    }
  }
}
puts "SRAM clock gates: [llength $sram_gates]"

# An ICGx1 drove the SRAM clock pin (25 fF) over the bank channel at 437 ps
# slew. Each gate becomes an ICGx4 and moves 3 um outside the macro edge
# nearest its clock pin.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $sram_gates {
  lassign $entry gate sram
  $gate swapMaster $strong_gate
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$sram getBBox]
  set offset [expr {3 * $dbu}]
  set edges [list \
    [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $offset - [[$gate getMaster] getWidth]}] $pin_y] \
    [list [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $offset}] $pin_y] \
    [list [expr {$pin_y - [$macro_box yMin]}] $pin_x [expr {[$macro_box yMin] - $offset - [[$gate getMaster] getHeight]}]] \
    [list [expr {[$macro_box yMax] - $pin_y}] $pin_x [expr {[$macro_box yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
}

# CLOCK TREES
# The tree is built here rather than by clock_tree_synthesis, whose H-tree,
# delay buffers and root at the die's middle gave about 400 ps of insertion.
# Registers are cut into leaves of at most 24 within 25 um, each driven by a
# BUFx4 at its centroid. The clock gates and the ungated leaves are reached from
# the pin by a trunk of BUFx16f and a tree of BUFx12 that splits its sinks four
# ways by count at each level. Wider leaves broke the clock slew limit at TT
# once routed (68.9 ps on a 44 um leaf).
proc register_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Where no gap is wider than 5 um and twice the mean gap, the group is cut in
# half.
proc cut_groups {points limit {max_count 0}} {
  if {[llength $points] < 2 || ([register_span $points] <= $limit
      && ($max_count == 0 || [llength $points] <= $max_count))} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set cut [expr {[llength $sorted] / 2 - 1}]
  set mean_gap [expr {([lindex $sorted end $axis] - [lindex $sorted 0 $axis]) / ([llength $sorted] - 1)}]
  set widest [expr {max(5.0 * $::dbu, 2.0 * $mean_gap)}]
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set gap [expr {[lindex $sorted $i+1 $axis] - [lindex $sorted $i $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [cut_groups [lrange $sorted 0 $cut] $limit $max_count] \
                [cut_groups [lrange $sorted $cut+1 end] $limit $max_count]]
}

set group_span [expr {25.0 * $dbu}]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set node_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc new_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc register_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  return $points
}

# UNGATED LEAVES
# Spare flip-flops lie alone, one in each spare group. Each joins the nearest
# ungated leaf of its clock within 30 um, so that it adds no branch to balance,
# and only one farther out gets a leaf of its own.
set free_leaves 0
set spares_joined 0
foreach port {clk reg_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set points {}
  set spares {}
  foreach point [register_points $port_net] {
    [lindex $point 0] disconnect
    if {[string match spare_* [[[lindex $point 0] getInst] getName]]} {
      lappend spares $point
    } else {
      lappend points $point
    }
  }
  set leaves {}
  foreach group [cut_groups $points $group_span 24] {
    lassign [centroid $group] x y
    set leaf_net [new_clock_buffer $leaf_master clkbuf_free_$free_leaves $port_net $x $y]
    foreach point $group {
      [lindex $point 0] connect $leaf_net
    }
    lappend leaves [list $leaf_net $x $y]
    incr free_leaves
  }
  foreach point $spares {
    lassign $point iterm x y
    set best ""
    set best_distance [expr {30.0 * $dbu}]
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance <= $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [new_clock_buffer $leaf_master clkbuf_free_$free_leaves $port_net $x $y]
      lappend leaves [list $best $x $y]
      incr free_leaves
    } else {
      incr spares_joined
    }
    $iterm connect $best
  }
}
puts "Ungated leaves: $free_leaves, spare flip-flops on an existing leaf: $spares_joined"

# GATED BRANCHES
# Each clock gate reaches its 128 to 137 registers, which lie within about
# 30 um, straight from synthesis or through buffers that an earlier repair put
# on its net. Below each gate the branch is built as one level: those buffers
# go, the registers are cut into groups of at most 24 within 25 um, each group
# gets a BUFx4 at its centroid, and the gate is sized for the number of groups.
# (Release 3.x let the tool's builder make these branches: H-trees of four
# levels with leaves of eight, in which 1,282 of 1,830 BUFx12 drove fewer than
# 12 registers, and the tree drew 12 mW at TT.)
proc gated_subtree {net} {
  set registers {}
  set buffers {}
  set nets {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach member $frontier {
      foreach iterm [$member getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend registers $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend buffers $inst
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend next [$output getNet]
          }
        } else {
          return {}
        }
      }
    }
    set frontier $next
  }
  return [list $registers $buffers $nets]
}

set gate_sizes {1 ICGx1_ASAP7_75t_L 2 ICGx2_ASAP7_75t_L 3 ICGx3_ASAP7_75t_L 1000 ICGx4_ASAP7_75t_L}
set gate_copies 0
set gated_leaves 0
set removed_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  # A branch with a load other than buffers and registers keeps its tree.
  lassign [gated_subtree $gated_net] registers buffers nets
  if {![llength $registers]} continue
  set points {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    $iterm disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  incr removed_buffers [llength $buffers]
  set groups [cut_groups $points $group_span 24]
  set leaves {}
  foreach group $groups {
    lassign [centroid $group] centre_x centre_y
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_gated_$gated_leaves]
    set leaf_net [odb::dbNet_create $block clknet_gated_$gated_leaves]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach point $group {
      [lindex $point 0] connect $leaf_net
    }
    $leaf setLocation [expr {int($centre_x - [$leaf_master getWidth] / 2)}] [expr {int($centre_y - [$leaf_master getHeight] / 2)}]
    $leaf setPlacementStatus PLACED
    lappend leaves [list [$leaf findITerm A] $centre_x $centre_y]
    incr gated_leaves
  }
  # An ICG's output slews about 3.4 ps for each fF, and one gate whose leaves
  # spread over 60 um gave 130 ps at their inputs and a 108 ps leaf stage. The
  # leaves are therefore taken four at a time within 20 um, and each such group
  # gets a copy of the gate, on the same enable and test enable, at its centroid.
  set copies [cut_groups $leaves [expr {20.0 * $dbu}] 4]
  set enable [[$inst findITerm ENA] getNet]
  set test_enable [[$inst findITerm SE] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set copy_index 0
  foreach copy $copies {
    if {$copy_index == 0} {
      set gate $inst
      set gate_net $gated_net
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$copy_index"]
      [$gate findITerm ENA] connect $enable
      [$gate findITerm SE] connect $test_enable
      [$gate findITerm CLK] connect $clock
      set gate_net [odb::dbNet_create $block "[$gated_net getName]_copy_$copy_index"]
      [$gate findITerm GCLK] connect $gate_net
      incr gate_copies
    }
    $gate_net setSigType CLOCK
    foreach leaf $copy {
      [lindex $leaf 0] connect $gate_net
    }
    foreach {limit master} $gate_sizes {
      if {[llength $copy] <= $limit} {
        $gate swapMaster [[ord::get_db] findMaster $master]
        break
      }
    }
    lassign [centroid $copy] centre_x centre_y
    $gate setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $gate setPlacementStatus PLACED
    incr copy_index
  }
}
puts "Gated branches rebuilt: $removed_buffers buffers removed, $gated_leaves leaf buffers placed, $gate_copies gate copies"


# TOP TREE
# Sinks are the gates' clock pins and the ungated leaves' inputs. Each node
# halves its sinks by count across their wider side, twice, and drives them
# itself once they are 24 or fewer.
proc split_points {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

set ::top_nodes 0
proc build_node {points input_net level} {
  set name clkbuf_top_${level}_$::top_nodes
  incr ::top_nodes
  lassign [centroid $points] x y
  set master [expr {$level == 0 ? $::trunk_master : $::node_master}]
  set net [new_clock_buffer $master $name $input_net $x $y]
  if {[llength $points] <= 24} {
    foreach point $points {
      [lindex $point 0] connect $net
    }
    return
  }
  set parts {}
  foreach half [split_points $points] {
    lappend parts {*}[split_points $half]
  }
  foreach part $parts {
    if {[llength $part]} {
      build_node $part $net [expr {$level + 1}]
    }
  }
}

# TRUNK
# From a buffer at the pin to the root at the sinks' centroid, along an L, with
# a buffer every 100 um. The port's driver sees one buffer's input.
foreach port {clk reg_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set points {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    $iterm disconnect
  }
  lassign [centroid $points] root_x root_y
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {max([$pin_box xMax], [[$block getCoreArea] xMin]) + 1.0 * $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set net [new_clock_buffer $trunk_master clkbuf_trunk_${port}_0 $port_net $x $y]
  set trunk_step [expr {100.0 * $dbu}]
  set trunk 1
  set remaining [expr {abs($root_y - $y) + abs($root_x - $x)}]
  while {$remaining > $trunk_step * 1.2} {
    set dy [expr {abs($root_y - $y)}]
    if {$dy > 0} {
      set move [expr {min($dy, $trunk_step)}]
      set y [expr {$y + ($root_y > $y ? $move : -$move)}]
      set left [expr {$trunk_step - $move}]
      set x [expr {$x + min($left, abs($root_x - $x)) * ($root_x > $x ? 1 : -1)}]
    } else {
      set x [expr {$x + $trunk_step * ($root_x > $x ? 1 : -1)}]
    }
    set net [new_clock_buffer $trunk_master clkbuf_trunk_${port}_$trunk $net $x $y]
    incr trunk
    set remaining [expr {abs($root_y - $y) + abs($root_x - $x)}]
  }
  build_node $points $net 0
  puts [format "Clock %s: trunk of %d buffers to the root at %.1f %.1f um, %d sinks" $port $trunk \
    [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] [llength $points]]
}
puts "Top tree buffers: $::top_nodes"
set_propagated_clock [all_clocks]

# The SRAM gates leave the tree until the branches are balanced, and are then
# hung where their lead comes out right, starting from the node they got here.
foreach entry $sram_gates {
  set clock_pin [[lindex $entry 0] findITerm CLK]
  set sram_home([lindex $entry 0]) [$clock_pin getNet]
  $clock_pin disconnect
}

# LONG CLOCK WIRES
# Only wires beyond the trunk's 100 um step are buffered. At 80 um the repair
# put a buffer into the trunk, 40 ps ahead of every register.
repair_clock_nets -max_wire_length 130

# SCAN ORDER
source $flow_dir/scan_order.tcl

estimate_parasitics -placement

# TREE QUERIES
# Clock pins below a net, through the tree's buffers; the buffers' output nets
# are collected in tree_nets.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend ::tree_nets $output
        lappend loads {*}[clock_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Mean arrival at the registers below a net, late at the slow corner.
proc mean_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [clock_loads $net] {
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# BRANCH BALANCING
# Branches (a clock gate, or a leaf buffer that drives registers) differ in the
# tree's wire lengths, and the ungated leaves lack the gate's stage. Every
# branch earlier than the 75th percentile of the branches' mean arrivals is
# delayed at its input to it. Balanced to the latest instead, the mean arrival
# rose by about 30 ps and the delay buffers from 460 to 1,230.
set clk_net [[$block findBTerm clk] getNet]
set ::tree_nets [list $clk_net]
set branches {}
foreach iterm [clock_loads $clk_net] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    lappend branches [list $iterm [[$inst findITerm GCLK] getNet]]
  }
}
foreach net $::tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend branches [list [[$driver getInst] findITerm A] $net]
      break
    }
  }
}

set branch_arrivals {}
foreach branch $branches {
  lappend branch_arrivals [mean_arrival [lindex $branch 1]]
}
set branch_arrivals [lsort -real $branch_arrivals]
set target [lindex $branch_arrivals [expr {int(0.75 * [llength $branch_arrivals])}]]
puts [format "Clock branches: %d, balanced to %.1f ps, latest %.1f ps" [llength $branches] $target [lindex $branch_arrivals end]]

# Parasitics of the new nets are estimated once a pass, so the first pass adds
# one buffer to every early branch and measures its delay, and the next passes
# add as many as the remaining gap needs, three at most. A buffer parts the
# branch's load from the net above, so its measured step can come out near
# zero, which once strung 40 buffers ahead of one branch; it is taken as 12 ps
# at least.
set delay_cell BUFx2_ASAP7_75t_L
set inserted 0
foreach branch $branches {
  set step($branch) 0.0
  set last($branch) [mean_arrival [lindex $branch 1]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach branch $branches {
    lassign $branch input net
    set gap [expr {$target - $last($branch)}]
    # A delay buffer adds about 25 ps at the slow corner, so a branch less
    # than half of that early keeps its arrival (with 6 ps here, one branch
    # of port registers was pushed 31 ps late).
    if {$gap < 12.0} continue
    set count [expr {$step($branch) > 1.0 ? min(3, int(round($gap / $step($branch)))) : 1}]
    if {$count < 1} continue
    lassign [$input getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [pin_name $input]] \
        -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr inserted
    }
    set added($branch) $count
  }
  estimate_parasitics -placement
  foreach branch [array names added] {
    set now [mean_arrival [lindex $branch 1]]
    if {$step($branch) <= 1.0} {
      set step($branch) [expr {max(12.0, ($now - $last($branch)) / $added($branch))}]
    }
    set last($branch) $now
  }
  array unset added
}
puts "Delay buffers added ahead of clock branches: $inserted"

# SRAM CLOCKS
# Each SRAM gate is hung on the tree net that brings its SRAM's clock pin
# about 50 ps ahead of the mean register arrival, which covers the SRAM's 50 ps
# input hold. The lead is set at the fast corner, where hold binds.
set sram_lead 50.0
set register_mean [mean_clock_arrival clk fast]
set candidates {}
foreach net $::tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^clkbuf_(trunk|top_0_)} [[$driver getInst] getName]]} continue
  lappend candidates [list $net [expr {[get_property [get_pins [pin_name $driver]] arrival_min_rise] / 0.95}]]
}
# The gate delay is first taken with the gate on the node that the tree gave
# it. A long wire from the tap slows the gate's input, so each choice is
# measured and the next one corrected by the error. The trunk and the root are
# left out, since a wire from them would slow every register.
foreach entry $sram_gates {
  [[lindex $entry 0] findITerm CLK] connect $sram_home([lindex $entry 0])
}
estimate_parasitics -placement
foreach entry $sram_gates {
  lassign $entry gate sram
  set clock_pin [$gate findITerm CLK]
  set sram_pin [get_pins [pin_name [$sram findITerm clk]]]
  set wanted($gate) [expr {$register_mean - $sram_lead - [get_property $sram_pin arrival_min_rise] / 0.95 \
    + [get_property [get_pins [pin_name $clock_pin]] arrival_min_rise] / 0.95}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach entry $sram_gates {
    set gate [lindex $entry 0]
    if {![info exists wanted($gate)]} continue
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival
      lassign [[$net getFirstOutput] getAvgXY] found x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set cost [expr {abs($arrival - $wanted($gate)) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
  }
  estimate_parasitics -placement
  foreach entry $sram_gates {
    lassign $entry gate sram
    if {![info exists wanted($gate)]} continue
    set error [expr {$register_mean - [get_property [get_pins [pin_name [$sram findITerm clk]]] arrival_min_rise] / 0.95 - $sram_lead}]
    if {abs($error) < 8.0} {
      unset wanted($gate)
    } else {
      set wanted($gate) [expr {$wanted($gate) + $error}]
    }
  }
}
estimate_parasitics -placement

# LATE BRANCHES
# Hanging the SRAM gates loads the tree nets, and the delay added above can
# then overshoot: two leaves of one port register each came 25 to 28 ps after
# the mean register arrival, each behind one delay buffer. Measured again
# here, a branch more than half a delay buffer after the mean loses the delay
# buffer in front of it.
set register_mean_late [expr {[mean_clock_arrival clk slow] * 1.05}]
set trimmed 0
foreach branch $branches {
  lassign $branch input net
  if {[mean_arrival $net] - $register_mean_late < 12.0} continue
  set delay_net [$input getNet]
  set driver [$delay_net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]
      || [$delay_net getITermCount] != 2} continue
  set delay_buffer [$driver getInst]
  set upstream [[$delay_buffer findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $delay_net
  incr trimmed
}
estimate_parasitics -placement
puts "Delay buffers taken off late branches: $trimmed"

# PORT REGISTERS ON THE TREE
# Sign-off holds every register on a port path within 5% of the period
# (41.7 ps at 833 ps) of the mean register arrival at each corner. Seeded under their pins, port
# registers share leaves with whatever lies near the south edge, and in run
# signoff-sixth one output register alone on a split leaf, behind a delay
# buffer, came 33 ps late here and 55 ps late once routed. A port register
# more than 15 ps from the mean at either corner moves to the leaf net within
# 20 um whose registers lie nearest the mean, behind the same clock gate (or
# none). A leaf buffer left without a load goes, with the buffers that only
# fed it.
proc port_register_clock_pins {} {
  set inputs [get_ports {pe_valid[*] pe_store[*] pe_addr[*] pe_wdata[*] seq_mode[*] seq_base[*] seq_offset[*] seq_stride[*]}]
  set outputs [get_ports {pe_rdata[*] pe_rvalid[*] seq_stall seq_rindexed}]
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

# The clock gate above a net, or the clock port
proc gate_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Offsets of a pin's arrival from the mean, slow late and fast early, with the
# 5% derates taken out.
proc arrival_offsets {pin mean_slow mean_fast} {
  return [list [expr {[get_property $pin arrival_max_rise] / 1.05 - $mean_slow}] \
               [expr {[get_property $pin arrival_min_rise] / 0.95 - $mean_fast}]]
}

proc move_port_registers {limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  # Leaf nets: driven by a buffer, with registers, and their mean offsets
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
      lassign [arrival_offsets [get_pins [pin_name $iterm]] $mean_slow $mean_fast] slow_offset fast_offset
      set slow [expr {$slow + $slow_offset}]
      set fast [expr {$fast + $fast_offset}]
      incr count
    }
    if {$count == 0} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net [gate_root $net] [expr {$slow / $count}] [expr {$fast / $count}] $x $y]
  }
  set moved 0
  set removed 0
  set left 0
  set gone [dict create]
  foreach pin [port_register_clock_pins] {
    lassign [arrival_offsets $pin $mean_slow $mean_fast] slow_offset fast_offset
    if {max(abs($slow_offset), abs($fast_offset)) <= $limit} continue
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    set net [$iterm getNet]
    set root [gate_root $net]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost [expr {max(abs($slow_offset), abs($fast_offset))}]
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_root leaf_slow leaf_fast leaf_x leaf_y
      if {$leaf_net eq $net || $leaf_root ne $root || [dict exists $gone $leaf_net]} continue
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$distance > $reach} continue
      set cost [expr {max(abs($leaf_slow), abs($leaf_fast)) + 0.25 * $distance}]
      if {$cost < $best_cost} {
        set best $leaf_net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      incr left
      puts [format "  %-48s %6.1f %6.1f ps, no nearer leaf" [get_full_name $pin] $slow_offset $fast_offset]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "  %-48s %6.1f %6.1f ps, to %s" [get_full_name $pin] $slow_offset $fast_offset [$best getName]]
    # Buffers left driving nothing go, up the tree.
    while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} break
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      dict set gone $net 1
      odb::dbNet_destroy $net
      incr removed
      set net $input_net
    }
  }
  puts "Port registers moved to another leaf: $moved, buffers removed: $removed, left beyond $limit ps: $left"
}
move_port_registers 15.0 20.0
estimate_parasitics -placement

# REPORTS BEFORE REPAIR
report_clock_skew
report_clock_latency

# Sink arrival is taken midway between early and late at each corner. The
# derates are 5% either way on every clock cell and wire, so the midpoint is the
# late arrival over 1.05 at the slow corner and the early one over 0.95 at the fast.
proc report_sram_clocks {sram_gates} {
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  puts "SRAM clock lead on the mean register arrival (slow / fast, ps)"
  foreach entry $sram_gates {
    set pin [get_pins [pin_name [[lindex $entry 1] findITerm clk]]]
    puts [format "  %-40s %6.1f %6.1f" [get_full_name $pin] \
      [expr {$mean_slow - [get_property $pin arrival_max_rise] / 1.05}] \
      [expr {$mean_fast - [get_property $pin arrival_min_rise] / 0.95}]]
  }
}
report_sram_clocks $sram_gates

# CLOCK TREE BUILT
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 40 -format end

# REPAIR
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold repair is capped. Where it runs out of buffers (RSZ-0060) the stage goes
# on, and the misses left are reported below and listed for sign-off.
# The first pass buffers only where setup keeps 60 ps. Unbounded, it put two
# hold buffers on the trunk of seq_mode[0], ahead of the fan-out to the lane
# clock gates, whose clock pins lead the registers by 136 ps; a
# rebuild then missed setup there by 4.3 ps. The second pass takes the rest.
# The kit's delay cells (HB1xp67 to HB4xp67) are freed for hold repair only.
# HB4xp67 gives 28.5 ps at FF for 0.102 um2, where BUFx2 gives 11 ps for
# 0.073 um2, and the resizer picks the best delay per area.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
foreach setup_margin {60 0} {
  if {[catch {repair_timing -hold -hold_margin 5 -setup_margin $setup_margin -max_buffer_percent 25} message]} {
    puts "Hold repair stopped: $message"
  }
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement

# Registers on the south edge's port paths against the mean arrival
proc report_port_skew {} {
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  foreach pin [port_register_clock_pins] {
    set clock_pins([get_full_name $pin]) $pin
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name [array names clock_pins] {
    set pin $clock_pins($name)
    set offset [expr {max(abs([get_property $pin arrival_max_rise] / 1.05 - $mean_slow),
                          abs([get_property $pin arrival_min_rise] / 0.95 - $mean_fast))}]
    if {$offset > 30.0} {
      incr over
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_pin $name
    }
  }
  puts [format "Port registers: %d, mean arrival %.1f ps slow, %.1f ps fast" \
    [array size clock_pins] $mean_slow $mean_fast]
  puts [format "Port register skew: worst %.1f ps at %s, %d beyond 30 ps" $worst $worst_pin $over]
}
report_port_skew
report_sram_clocks $sram_gates

source $flow_dir/clock_report.tcl
report_clock_figures
write_leaf_arrivals $build_dir/5_cts_arrivals.txt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

write_db $build_dir/5_cts.odb
