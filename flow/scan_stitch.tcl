# SCAN STITCHING
# Eight chains by location after global placement. The reg_clk flops make the
# last chain, the clk flops the other seven, so no chain changes clock. SDFH has
# only QN, so every link inverts; the shift test accounts for that.
set block [ord::get_db_block]
set chain_count 8

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose D comes from a port or from a flop on another clock, through
# buffers and inverters at most, may be a synchronizer's first stage; no chain
# may end on one. Flops have only QN, so the crossing often passes an inverter.
proc first_stage {flop root} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[clock_root [$driver findITerm CLK]] ne $root}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y [first_stage $inst $root]]
  switch $root {
    clk { lappend core_flops $entry }
    reg_clk { lappend register_flops $entry }
    default { error "scan flop [$inst getName] has no clock port behind it (found '$root')" }
  }
}

# Each band of flops is walked east along its lower half and back west along
# its upper half, so both ends of a chain lie near the west edge and its pins.
proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [concat $outward $back]
}

set chains {}
set bands [expr {$chain_count - 1}]
set core_flops [lsort -integer -index 2 $core_flops]
set per_band [expr {int(ceil([llength $core_flops] / double($bands)))}]
for {set c 0} {$c < $bands} {incr c} {
  lappend chains [serpentine [lrange $core_flops [expr {$c * $per_band}] [expr {($c + 1) * $per_band - 1}]]]
}
lappend chains [serpentine $register_flops]

# Removes a net that drives nothing, with the buffers and ties behind it
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# STITCH
set tie_net [$block findNet scan_tie_low]
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]

  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0 && [lindex $chain $i 3]} {incr i -1} {}
  if {$i < 0} {
    error "chain $c has only synchronizer first stages"
  }
  if {$i != $last} {
    set chain [lreplace [concat $chain [list [lindex $chain $i]]] $i $i]
  }

  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach entry $chain {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low; the port moves onto the last flop's output and
  # the tie with its buffers goes, or the old net would still drive the port's name.
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  set old_net [$scan_out getNet]
  $scan_out connect $previous
  remove_dead_driver $old_net
  puts [format "Scan chain %d: %5d flops, %s" $c [llength $chain] \
    [expr {$c == $chain_count - 1 ? "reg_clk" : "clk"}]]
}

if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $tie_net
}
