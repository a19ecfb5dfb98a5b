# SPARE CELLS
# Groups of unused LVT gates, a scan flop and a tie cell, spread over the rows
# so that a later change can be made in metal alone. Every gate input and flop
# data input sits on its group's tie net, and the gate outputs stay open.

# Sites are laid out for 29 um, 1 um inside the 30 um limit, because detailed
# placement and repair still move cells and group centres afterwards.
set spare_limit 30.0
set spare_radius 29.0
set spare_group {INVx1 4 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AOI22x1 1 OAI22x1 1
                 AND2x2 1 OR2x2 1 XOR2x2 1 BUFx2 1}
set control_regions {
  registers {^u_regs\.}
  sorter    {^u_sorter\.}
  delivery  {^(slot_|round_|u_sorter\.entry_)}
}

# Site of a group centre, on the row under the point and 2 um inside its segment
proc spare_site {segments x y} {
  lassign [dict get $segments grid] bottom pitch
  set index [expr {int(floor(($y - $bottom) / $pitch))}]
  if {![dict exists $segments $index]} {
    return ""
  }
  foreach segment [dict get $segments $index] {
    lassign $segment left right row_bottom orient
    if {$x >= $left + 2.0 && $x <= $right - 2.0} {
      return [list $x [expr {$row_bottom + $pitch / 2.0}] $orient]
    }
  }
  return ""
}

# The nearest row point to (x, y), for a control site that falls on an SRAM or
# its keep-out, so that the control region keeps its number of groups.
proc nearest_spare_site {segments x y} {
  lassign [dict get $segments grid] bottom pitch
  set best 1e9
  set site ""
  dict for {index row} $segments {
    if {$index eq "grid"} continue
    foreach segment $row {
      lassign $segment left right row_bottom orient
      if {$right - $left < 4.0} continue
      set u [expr {min($right - 2.0, max($left + 2.0, $x))}]
      set v [expr {$row_bottom + $pitch / 2.0}]
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance < $best} {
        set best $distance
        set site [list $u $v $orient]
      }
    }
  }
  return $site
}

# One spare cell at its group centre. The legalizer spreads the group.
proc spare_cell {name type x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {int(round($x * $dbu - [$master getWidth] / 2.0))}] \
    [expr {int(round($y * $dbu - [$master getHeight] / 2.0))}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Centres of standard cells, without spares, taps and macros, and the places of
# the cells that the tree stage adds after the spares (below)
proc spare_cell_centres {block} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
        [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
      [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
  return [concat $centres [tree_stage_cells $block]]
}

# CELLS OF THE TREE STAGE
# The tree stage places a buffer at every data, reset and scan pin, and moves
# each SRAM's clock gate 3 um outside the macro edge nearest its clock pin
# (flow/cts.tcl); legalization then takes each to the nearest row. In release
# 4.0 those cells came after the spares, and 34 of them lay up to 38.6 um from
# a group against the 30 um limit. Their places are known here, so the groups
# are laid out to cover them as well: each is taken at the point of the
# nearest row to its pin or edge point.
proc nearest_row_point {rows x y} {
  set best 1e9
  set point [list $x $y]
  foreach row $rows {
    lassign $row left bottom right top
    set u [expr {min($right, max($left, $x))}]
    set v [expr {min($top, max($bottom, $y))}]
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $u $v]
    }
  }
  return $point
}

proc tree_stage_cells {block} {
  if {[info exists ::tree_stage_points]} {
    return $::tree_stage_points
  }
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu) + 0.5}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu) - 0.5}] [expr {[$box yMax] / double($dbu)}]]
  }
  set targets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
    set box [$bterm getBBox]
    lappend targets [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
  set offset 3.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} continue
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / (2.0 * $dbu)}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / (2.0 * $dbu)}]
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    set edges [list [list [expr {$pin_x - $x_min}] [expr {$x_min - $offset}] $pin_y] \
      [list [expr {$x_max - $pin_x}] [expr {$x_max + $offset}] $pin_y] \
      [list [expr {$pin_y - $y_min}] $pin_x [expr {$y_min - $offset}]] \
      [list [expr {$y_max - $pin_y}] $pin_x [expr {$y_max + $offset}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    lappend targets $x $y
  }
  set points {}
  foreach {x y} $targets {
    lappend points {*}[nearest_row_point $rows $x $y]
  }
  set ::tree_stage_points $points
  return $points
}

# After global placement, before the scan chains are stitched
proc place_spares {report} {
  global spare_radius spare_group control_regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # ROW SEGMENTS
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set segments [dict create grid [list $core_y $row_pitch]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([$box yMin] / double($dbu) - $core_y) / $row_pitch))}]
    dict lappend segments $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [$row getOrient]]
  }

  # CONTROL REGIONS
  # Each is the bounding box of its registers with the outer twentieth cut off
  # on every side, so that a few strays do not stretch it over the block.
  foreach {region pattern} $control_regions {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    }
    set count [llength $xs]
    if {$count < 20} {
      error "spares: $count registers match $pattern for region $region"
    }
    set centroid($region) [list [expr "([join $xs +]) / $count.0"] [expr "([join $ys +]) / $count.0"]]
    set trim [expr {$count / 20}]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set region_box($region) [list [lindex $xs $trim] [lindex $ys $trim] [lindex $xs end-$trim] [lindex $ys end-$trim]]
  }

  # CONTROL SITES
  # Half the base pitch in each direction, spread evenly over each box
  set sites {}
  foreach {region pattern} $control_regions {
    lassign $region_box($region) left bottom right top
    set columns [expr {max(1, round(($right - $left) / $spare_radius))}]
    set lines [expr {max(1, round(($top - $bottom) / ($spare_radius / 2.0)))}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $lines} {incr j} {
        set x [expr {$left + ($i + 0.5) * ($right - $left) / $columns}]
        set y [expr {$bottom + ($j + 0.5) * ($top - $bottom) / $lines}]
        set site [spare_site $segments $x $y]
        if {$site eq ""} {
          set site [nearest_spare_site $segments $x $y]
        }
        if {$site ne ""} {
          lappend sites [concat $site control]
        }
      }
    }
  }

  # BASE SITES
  # Sites 2R apart along the rows and R apart across them, every other line
  # shifted by R, so that the diamonds of Manhattan radius R round them tile
  # the core. A site within R/2 of a control site is left out.
  for {set j 0} {$core_y + $j * $spare_radius < $core_top} {incr j} {
    set y [expr {$core_y + $j * $spare_radius}]
    for {set x [expr {$core_x + ($j % 2) * $spare_radius}]} {$x < $core_right} {set x [expr {$x + 2.0 * $spare_radius}]} {
      set site [spare_site $segments $x $y]
      if {$site eq ""} continue
      set crowded 0
      foreach other $sites {
        if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $spare_radius / 2.0} {
          set crowded 1
        }
      }
      if {!$crowded} {
        lappend sites [concat $site base]
      }
    }
  }

  # FILL
  # While a cell lies farther than R from every site, the farthest one gets a
  # site. It is the row point within R of that cell, on a 2 um grid, that
  # brings the most uncovered cells within R.
  set cells [spare_cell_centres $block]
  set nearest {}
  foreach {x y} $cells {
    set best 1e9
    foreach site $sites {
      set best [expr {min($best, abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y))}]
    }
    lappend nearest $best
  }
  set step 2.0
  set reach [expr {int($spare_radius / $step)}]
  while 1 {
    set farthest -1
    set worst 0.0
    set i 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set farthest $i
      }
      incr i
    }
    if {$worst <= $spare_radius} break

    set far_x [lindex $cells [expr {2 * $farthest}]]
    set far_y [lindex $cells [expr {2 * $farthest + 1}]]
    set uncovered {}
    foreach {x y} $cells distance $nearest {
      if {$distance > $spare_radius && abs($x - $far_x) + abs($y - $far_y) <= 2.0 * $spare_radius} {
        lappend uncovered $x $y
      }
    }
    set chosen ""
    set chosen_count 0
    for {set a -$reach} {$a <= $reach} {incr a} {
      for {set b [expr {abs($a) - $reach}]} {$b <= $reach - abs($a)} {incr b} {
        set site [spare_site $segments [expr {$far_x + $a * $step}] [expr {$far_y + $b * $step}]]
        if {$site eq ""} continue
        lassign $site x y
        if {abs($x - $far_x) + abs($y - $far_y) > $spare_radius} continue
        set count 0
        foreach {u v} $uncovered {
          if {abs($u - $x) + abs($v - $y) <= $spare_radius} {
            incr count
          }
        }
        if {$count > $chosen_count} {
          set chosen $site
          set chosen_count $count
        }
      }
    }
    if {$chosen eq ""} {
      error [format "spares: no row within %.1f um of the cell at %.2f %.2f" $spare_radius $far_x $far_y]
    }
    lappend sites [concat $chosen fill]
    lassign $chosen x y
    set updated {}
    foreach {u v} $cells distance $nearest {
      lappend updated [expr {min($distance, abs($u - $x) + abs($v - $y))}]
    }
    set nearest $updated
  }

  # PRUNE
  # A base or fill site goes if every cell within R of it has another site
  # within R, taking the sites that cover the fewest cells first.
  set covering [lrepeat [expr {[llength $cells] / 2}] 0]
  set covered {}
  foreach site $sites {
    lassign $site x y
    set within {}
    set i 0
    foreach {u v} $cells {
      if {abs($u - $x) + abs($v - $y) <= $spare_radius} {
        lappend within $i
        lset covering $i [expr {[lindex $covering $i] + 1}]
      }
      incr i
    }
    lappend covered $within
  }
  set order {}
  set index 0
  foreach within $covered {
    lappend order [list $index [llength $within]]
    incr index
  }
  set removed {}
  foreach entry [lsort -integer -index 1 $order] {
    set index [lindex $entry 0]
    set needed [expr {[lindex $sites $index 3] eq "control"}]
    foreach i [lindex $covered $index] {
      if {[lindex $covering $i] < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      lappend removed $index
      foreach i [lindex $covered $index] {
        lset covering $i [expr {[lindex $covering $i] - 1}]
      }
    }
  }
  foreach index [lsort -integer -decreasing $removed] {
    set sites [lreplace $sites $index $index]
  }

  # GROUPS
  # A site in the register block also gets a flop on reg_clk. The flops keep
  # SE on scan_en and QN on a net of their own for the stitching that follows.
  set clock_nets [list clk [[$block findBTerm clk] getNet] reg_clk [[$block findBTerm reg_clk] getNet]]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set handle [open $report w]
  foreach {region pattern} $control_regions {
    puts $handle [format "region %s box %.2f %.2f %.2f %.2f centroid %.2f %.2f" $region \
      {*}$region_box($region) {*}$centroid($region)]
  }
  set untouched {}
  set untouched_nets {}
  set index 0
  foreach site $sites {
    lassign $site x y orient origin
    set region base
    foreach {name pattern} $control_regions {
      lassign $region_box($name) left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set region $name
        break
      }
    }
    set prefix spare_$index

    set tie_net [odb::dbNet_create $block ${prefix}_tielo]
    set tie [spare_cell ${prefix}_tie TIELOx1 $x $y $orient]
    [$tie findITerm L] connect $tie_net
    lappend untouched $tie
    # The register block, where changes to registers and their read
    # multiplexer land, gets three times the gates in each of its groups.
    set multiple [expr {$region eq "registers" ? 3 : 1}]
    foreach {type count} $spare_group {
      set label [string tolower [regsub {x[0-9]+$} $type ""]]
      for {set k 0} {$k < $count * $multiple} {incr k} {
        set gate [spare_cell ${prefix}_${label}_$k $type $x $y $orient]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend untouched $gate
      }
    }

    set clocks [expr {$region eq "registers" ? {clk reg_clk} : {clk}}]
    foreach clock $clocks {
      set flop [spare_cell ${prefix}_sdfh_$clock SDFHx1 $x $y $orient]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect [dict get $clock_nets $clock]
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm QN] connect [odb::dbNet_create $block ${prefix}_sdfh_${clock}_qn]
    }

    lappend untouched_nets $tie_net
    puts $handle [format "group %d %.2f %.2f %s %s" $index $x $y $region $origin]
    incr index
  }
  close $handle

  # odb refuses to connect any pin of a dont_touch instance, supply pins
  # included, so the supplies are connected before dont_touch is set.
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  foreach net $untouched_nets {
    $net setDoNotTouch 1
  }
  puts [format "Spare groups: %d (%d control, %d base, %d fill sites, %d sites pruned)" [llength $sites] \
    [llength [lsearch -all -index 3 $sites control]] [llength [lsearch -all -index 3 $sites base]] \
    [llength [lsearch -all -index 3 $sites fill]] [llength $removed]]
}

# After detailed placement the spares are made FIRM, so that later
# legalization leaves them, and the report gains the cells by group and the
# figures of the legal placement.
proc settle_spares {report} {
  global spare_limit spare_group
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set handle [open $report]
  set regions {}
  set groups {}
  while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
      region { lappend regions $line }
      group { lappend groups [lrange $line 1 5] }
      cells - total - distance - displacement {}
      default { error "spares: unexpected line in $report: $line" }
    }
  }
  close $handle
  if {[llength $groups] == 0} {
    error "spares: $report lists no group"
  }

  set instances 0
  set spare_area 0.0
  set displacement 0.0
  set types {}
  foreach inst [$block getInsts] {
    incr instances
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set type [regsub {_ASAP7_75t_L$} [$master getName] ""]
    if {$type eq "SDFHx1"} {
      set type [expr {[string match *_reg_clk [$inst getName]] ? "SDFHx1/reg_clk" : "SDFHx1/clk"}]
    }
    dict incr types $type
    dict incr group_types($group) $type
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    lappend members($group) $x $y
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [lindex $groups $group] index centre_x centre_y
    set displacement [expr {max($displacement, abs($x - $centre_x) + abs($y - $centre_y))}]
  }

  # Group centres as placed, the mean of their cells
  set centres {}
  foreach entry $groups {
    set group [lindex $entry 0]
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $members($group) {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $members($group)] / 2}]
    lappend centres [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  set distance 0.0
  set far_cell ""
  foreach {x y} [spare_cell_centres $block] {
    set best 1e9
    foreach {u v} $centres {
      set best [expr {min($best, abs($u - $x) + abs($v - $y))}]
    }
    if {$best > $distance} {
      set distance $best
      set far_cell [format "%.2f %.2f" $x $y]
    }
  }

  set type_order [concat [dict keys $spare_group] SDFHx1/clk SDFHx1/reg_clk TIELOx1]
  set spare_count [tcl::mathop::+ {*}[dict values $types]]
  set handle [open $report w]
  foreach line $regions {
    puts $handle $line
  }
  foreach entry $groups {
    set group [lindex $entry 0]
    set counts {}
    foreach type $type_order {
      if {[dict exists $group_types($group) $type]} {
        lappend counts $type=[dict get $group_types($group) $type]
      }
    }
    puts $handle "group $entry [join $counts { }]"
  }
  set counts {}
  foreach type $type_order {
    if {[dict exists $types $type]} {
      lappend counts $type=[dict get $types $type]
    }
  }
  puts $handle "cells [join $counts { }]"
  puts $handle [format "total groups %d cells %d area %.1f instances %d share %.2f" [llength $groups] \
    $spare_count $spare_area $instances [expr {100.0 * $spare_count / $instances}]]
  puts $handle [format "distance %.2f limit %.1f cell %s" $distance $spare_limit $far_cell]
  puts $handle [format "displacement %.2f" $displacement]
  close $handle

  puts [format "Spares: %d groups, %d cells, %.1f um2, %.2f%% of %d instances" [llength $groups] \
    $spare_count $spare_area [expr {100.0 * $spare_count / $instances}] $instances]
  puts [format "Spares: farthest cell %.2f um from a group (limit %.1f um), largest displacement %.2f um" \
    $distance $spare_limit $displacement]
}
