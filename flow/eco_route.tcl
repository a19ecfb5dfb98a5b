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

# ECO_ROUTE=reconnect reads the routed database of this round again and
# routes the nets that the connectivity check below found open.
if {$::env(ECO_ROUTE) eq "reconnect"} {
  read_db $build_dir/8_eco.odb
} else {
  read_db $build_dir/8_eco_placed.odb
}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
if {$::env(ECO_ROUTE) eq "reconnect"} {
  set changed_nets 0
} else {
  set changes [open $build_dir/8_eco_changes.txt]
  set changed_nets [lindex [lsearch -inline -index 0 [split [read $changes] "\n"] nets] 1]
  close $changes
}

# SPLIT WIRE ENDS
# detailed_route cuts a wire where it crosses the edge of a routing tile, and
# where the cut lies on a pin of the net it leaves the two pieces apart, the
# one starting at the cut with no end extension. Read back for routing in
# place, that end counts as a connection to the pin in the tile beyond the edge;
# when none of the pin's access points lies in that tile, the router stops with
# DRT-1231 on a cell that did not change. Such ends get the default extension
# back where it lies inside the adjoining pieces or the net's pin shapes, so no
# metal changes. In run signoff-sixth 4 of 8 such ends met a 3 dbu stub, and
# the extension reached 6 dbu past it into the pin's M2 shape. An end that a
# piece meets but whose extension would add metal has its net routed again.
proc extension {items index half} {
  set value [lindex $items $index 3]
  expr {$index < 0 || $value eq "" ? $half : $value}
}

proc extend_split_ends {net} {
  # Junctions, shorts, virtual wires and set colours or properties are not
  # copied by the encoding below, so such wires are left as they are.
  set wire [$net getWire]
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & 0x1f}]
    if {$opcode in {1 2 13 17} || ($opcode in {12 16} && [$wire getData $i] != 0)} {
      return -1
    }
  }

  # decode
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set readable 1
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH} {
      lappend items [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$code == $odb::dbWireDecoder_RULE && [lindex $items end 0] eq "path"} {
      lset items end 3 [$decoder getRule]
    } elseif {$code == $odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[$decoder getPoint]]
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point {*}[$decoder getPoint_ext]]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      lappend items [list via [$decoder getVia]]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [$decoder getTechVia]]
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      # getRect returns through arguments that Tcl cannot pass; the four
      # offsets follow the rect opcode in the wire data.
      set first [$decoder getJunctionId]
      lappend items [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$first + $i}]}]]
    } elseif {$code == $odb::dbWireDecoder_ITERM} {
      lappend items [list iterm [$decoder getITerm]]
    } elseif {$code == $odb::dbWireDecoder_BTERM} {
      lappend items [list bterm [$decoder getBTerm]]
    } else {
      set readable 0
      break
    }
  }
  rename $decoder ""
  if {!$readable} {
    return -1
  }

  # segments
  set segments {}
  set uses [dict create]
  set previous {}
  set index -1
  foreach item $items {
    incr index
    switch [lindex $item 0] {
      path {
        # Ends under a non-default rule are not extended: the rule width
        # per layer is not followed here.
        lassign $item - layer - rule
        set half [expr {$rule eq "" ? [$layer getWidth] / 2 : -1}]
        set previous {}
      }
      point {
        lassign $item - x y
        if {[llength $previous] && [lrange $previous 0 1] ne [list $x $y]} {
          lappend segments [list $layer $half {*}$previous $x $y $index]
          dict incr uses [lindex $previous 2]
          dict incr uses $index
        }
        set previous [list $x $y $index]
      }
      via - tech_via {
        set via [lindex $item 1]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
        set half [expr {$rule eq "" ? [$layer getWidth] / 2 : -1}]
        if {[llength $previous]} {
          lset previous 2 -1
        }
      }
    }
  }

  # covered bare ends
  # An end is extended where a collinear piece of the net meets it and the
  # extension lies inside that piece, other collinear pieces, or the net's
  # pin shapes on the layer. Where a piece meets the end but the extension
  # would add metal, the end is counted in ::uncovered_ends and left alone.
  set extended 0
  set ::uncovered_ends 0
  foreach segment $segments {
    lassign $segment layer half x1 y1 first x2 y2 last
    if {$half < 0} continue
    set axis [expr {$y1 == $y2 ? 0 : 1}]
    set track [lindex [list $y1 $x1] $axis]
    foreach index [list $first $last] point [list [list $x1 $y1] [list $x2 $y2]] far [list [list $x2 $y2] [list $x1 $y1]] {
      if {$index < 0 || [lindex $items $index 3] ne "0" || [dict get $uses $index] != 1} continue
      set position [lindex $point $axis]
      set reach [expr {[lindex $far $axis] > $position ? $position - $half : $position + $half}]
      set meets 0
      set spans {}
      foreach piece $segments {
        lassign $piece piece_layer piece_half piece_x1 piece_y1 piece_first piece_x2 piece_y2 piece_last
        if {$piece eq $segment || $piece_layer ne $layer || $piece_half != $half
            || ($piece_y1 == $piece_y2 ? 0 : 1) != $axis || [lindex [list $piece_y1 $piece_x1] $axis] != $track} continue
        set low [expr {[lindex [list $piece_x1 $piece_y1] $axis] - [extension $items $piece_first $half]}]
        set high [expr {[lindex [list $piece_x2 $piece_y2] $axis] + [extension $items $piece_last $half]}]
        if {$low > $high} {
          set low [expr {[lindex [list $piece_x2 $piece_y2] $axis] - [extension $items $piece_last $half]}]
          set high [expr {[lindex [list $piece_x1 $piece_y1] $axis] + [extension $items $piece_first $half]}]
        }
        if {$low <= $position && $high >= $position} {
          set meets 1
        }
        lappend spans [list $low $high]
      }
      if {!$meets} continue
      foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry shape_layer box
          if {$shape_layer ne $layer} continue
          set across [lindex [list [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]] $axis]
          if {[lindex $across 0] <= $track - $half && [lindex $across 1] >= $track + $half} {
            lappend spans [lindex [list [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]] $axis]
          }
        }
      }
      set covered_to [expr {min($position, $reach)}]
      foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $covered_to} break
        set covered_to [expr {max($covered_to, [lindex $span 1])}]
      }
      if {$covered_to >= max($position, $reach)} {
        lset items $index [lrange [lindex $items $index] 0 2]
        incr extended
      } else {
        incr ::uncovered_ends
      }
    }
  }
  if {!$extended} {
    return 0
  }

  # encode
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    set values [lrange $item 1 end]
    switch [lindex $item 0] {
      path { $encoder newPath {*}$values }
      point { $encoder addPoint {*}$values }
      via { $encoder addVia {*}$values }
      tech_via { $encoder addTechVia {*}$values }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm {*}$values }
      bterm { $encoder addBTerm {*}$values }
    }
  }
  $encoder end
  rename $encoder ""
  return $extended
}

if {$::env(ECO_ROUTE) ne "full"} {
  set extended 0
  set extended_nets 0
  set unread 0
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set count [extend_split_ends $net]
    if {$count < 0} {
      incr unread
    } elseif {$count > 0} {
      incr extended $count
      incr extended_nets
    }
    # A split end that cannot be extended without new metal is routed again
    # with its net, unless the net is a clock net, whose wires stay.
    if {$count >= 0 && $::uncovered_ends > 0} {
      puts "Split wire end not covered: [$net getName] ($::uncovered_ends)"
      if {[$net getSigType] ne "CLOCK"} {
        lappend rerouted $net
      }
    }
  }
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
    incr changed_nets
  }
  puts "Split wire ends extended: $extended on $extended_nets nets; nets routed again for uncovered ends: [llength $rerouted]; wires not read: $unread"
}

# CLOCK RULES
# The tree builder gives each gated branch's root net a non-default rule of
# double spacing. Read back for routing in place, such wires break that rule at
# their pins: in a trial on run signoff-eighth's ECO database, with one net's
# wires taken off, the router counted 431 violations after its first pass and
# 423 after its second, and 419 of those were Metal Spacing on M1 and M2
# between a branch's root net and a rail or a neighbour. To clear them it
# routes again nets that the ECO did not change: in the first round of run
# signoff-eighth the wires of 891 nets outside the ECO's list came out
# different, 218 of them clock nets, and one net lost the branch to a pin.
# The wires stay as they are; the rule is taken off here, so that the
# router holds them to the technology's spacing, as sign-off does. With the
# rule off, the same trial counted 8 violations after the first pass and none
# after the second. The final database carries no non-default rule.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Non-default rules taken off: $ruled nets"

# DETAILED ROUTE
# In place, only the nets that lost their wires are routed. Should a pin still
# be left with no access point (DRT-1231), make runs this script again with
# ECO_ROUTE=retry, and the nets of the pins named in those errors lose their
# wires as well (a clock net keeps its wires). Should that stop too, ECO_ROUTE=full routes every signal net
# afresh from the global routes.
if {$::env(ECO_ROUTE) eq "retry"} {
  set failed [open $::env(ECO_FAILED_LOG)]
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $failed]] {
    lappend pins $pin
  }
  close $failed
  if {![llength $pins]} {
    error "ECO retry: no DRT-1231 error in $::env(ECO_FAILED_LOG)"
  }
  set removed 0
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed_nets
      incr removed
    }
  }
  puts "ECO retry: wires removed from $removed nets of [llength [lsort -unique $pins]] pins named in DRT-1231"
}
if {$::env(ECO_ROUTE) eq "reconnect"} {
  set handle [open $build_dir/8_eco_open.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {![llength $names]} {
    error "ECO reconnect: 8_eco_open.txt names no net"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO reconnect: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed_nets
  }
  puts "ECO reconnect: wires removed from [llength $names] open nets: [join $names]"
}
if {$::env(ECO_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$changed_nets > 0 || $::env(ECO_ROUTE) eq "full"} {
  detailed_route \
    -output_drc $build_dir/8_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
}
puts "ECO route: $::env(ECO_ROUTE), nets routed again: $changed_nets"
check_placement
check_antennas
report_design_area

write_db $build_dir/8_eco.odb

# EXTRACTED TIMING
# The ECO's result as sign-off will time it, from the routed wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
read_spef -corner slow $build_dir/8_eco.spef
read_spef -corner fast $build_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 10 -format end

# CONNECTIVITY
# The router reports spacing and shorts, not opens. In run signoff-eighth a net
# that it had changed in place lost the branch to one of its pins, and it
# reported no violation. Every driver is read back from the extraction: a net
# whose parasitics miss some of its pins is open, and so is a net with loads
# and no parasitics at all (drivers with no load, such as the tree's dummy
# loads and unread input bits, have none). The open nets go to 8_eco_open.txt,
# and make routes them again in a session of their own (ECO_ROUTE=reconnect).
proc open_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counts [dict create]
  set drivers [dict create unannotated {} partial {}]
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line match count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line match count]} {
      set section partial
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line match pin]} {
      if {$section eq ""} {
        error "connectivity: pin line ahead of a section: $line"
      }
      dict lappend drivers $section $pin
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      # a load that the parasitics miss
    } elseif {[string trim $line] ne ""} {
      error "connectivity: line not read: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
      error "connectivity: the $section section of report_parasitic_annotation was not read in full"
    }
  }
  set open {}
  foreach section {unannotated partial} {
    foreach name [dict get $drivers $section] {
      set iterm [[ord::get_db_block] findITerm $name]
      set bterm NULL
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set bterm [[ord::get_db_block] findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      }
      if {$iterm eq "NULL" && $bterm eq "NULL"} {
        error "connectivity: no pin or port $name"
      }
      # An output left unconnected, such as a dummy load's, drives no net.
      if {$net eq "NULL" && $section eq "unannotated"} continue
      if {$net eq "NULL"} {
        error "connectivity: no net for driver $name"
      }
      set loads 0
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
      foreach load [$net getBTerms] {
        incr loads [expr {[$load getIoType] eq "OUTPUT"}]
      }
      if {$section eq "partial" || $loads > 0} {
        lappend open [$net getName]
      }
    }
  }
  puts "Connectivity: [dict get $counts unannotated] drivers without parasitics, [dict get $counts partial] with partial parasitics; open nets: [llength $open] [join $open]"
  return [lsort -unique $open]
}
set open [open_nets]
set handle [open $build_dir/8_eco_open.txt w]
foreach name $open {
  puts $handle $name
}
close $handle
