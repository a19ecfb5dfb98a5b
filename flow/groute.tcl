set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build_dir/4_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build_dir/4_groute_congestion.rpt

write_db $build_dir/4_groute.odb

# ROUTED WIRING AT VERTICAL CUTS
# Demand is the number of nets whose guides on a horizontal layer cross the cut.
# Supply is the tracks of that layer not covered by an SRAM obstruction or a
# supply shape at the cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set layers {M2 M4 M6}

set blockages {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend blockages [list [[$obstruction getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend blockages [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set step [expr {round(5.4 * $dbu)}]
set cuts {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  lappend cuts $x
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    foreach x $cuts {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        set crossing($x,$layer,[$net getName],[$box yMin]) 1
      }
    }
  }
}
foreach key [array names crossing] {
  lassign [split $key ,] x layer
  incr demand($x,$layer)
}

puts "Horizontal wiring at vertical cuts after global route (used / free tracks)"
puts [format "  %8s %13s %13s %13s %13s %6s" x_um M2 M4 M6 total ratio]
foreach x $cuts {
  set used_total 0
  set free_total 0
  set fields {}
  foreach layer $layers {
    set spans {}
    foreach blockage $blockages {
      lassign $blockage name x0 y0 x1 y1
      if {$name eq $layer && $x >= $x0 && $x <= $x1} {
        lappend spans [list $y0 $y1]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set tracks [lsort -integer [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY]]
    set free 0
    set i 0
    set reach -1
    foreach y $tracks {
      if {$y < [$core yMin] || $y > [$core yMax]} continue
      while {$i < [llength $spans] && [lindex $spans $i 0] <= $y} {
        set reach [expr {max($reach, [lindex $spans $i 1])}]
        incr i
      }
      if {$y > $reach} {
        incr free
      }
    }
    set used [expr {[info exists demand($x,$layer)] ? $demand($x,$layer) : 0}]
    lappend fields [format "%6d/%-6d" $used $free]
    incr used_total $used
    incr free_total $free
  }
  puts [format "  %8.2f %s %6d/%-6d %6.2f" [expr {$x / double($dbu)}] [join $fields " "] \
    $used_total $free_total [expr {double($used_total) / $free_total}]]
}
