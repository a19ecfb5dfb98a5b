package require json

set eco_dir $::env(ECO2_DIR)
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/spare_procs.tcl

read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
record_start

# New routes stay on M2 to M5, so that M6, M7 and the vias up to them keep
# release 4.0's shapes. With M6 open, one rerouted net took it in a trial.
set_routing_layers -signal M2-M5 -clock M4-M7
global_route -start_incremental

# SPARE CELLS
lassign [free_spares] free_gates free_flops

# PATCH NETLIST
set handle [open $::env(ECO2_PATCH)]
set patch [dict get [json::json2dict [read $handle]] modules smem_eco2_patch]
close $handle
set patch_ports [dict get $patch ports]
set patch_cells [dict get $patch cells]

# BINDINGS
# Each input of the patch reads a net of release 4.0, and each output drives
# a data pin. Registers keep release 4.0's names, and QN gives their inverse.
proc qn_net {name} {
  set net [[[find_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO 2: $name has no net on QN"
  }
  return $net
}

proc d_net {name} {
  set net [[[find_inst $name] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "ECO 2: $name has no net on D"
  }
  return $net
}

set ctrl_flop_port clk
set wdata_flop_port reg_clk
set changed_registers {u_regs.read_hold[3]_reg u_regs.read_hold[8]_reg u_regs.peak_entries[0]_reg u_regs.peak_entries[1]_reg}

set fixed_points {}
foreach name [concat $changed_registers {u_regs.address_q[0]_reg u_regs.write_q_reg u_regs.request_sync_reg u_regs.ack_core_reg}] {
  lappend fixed_points [center [find_inst $name]]
}
set anchor [list [expr "([join [lmap point $fixed_points {lindex $point 0}] +]) / [llength $fixed_points]"] \
                 [expr "([join [lmap point $fixed_points {lindex $point 1}] +]) / [llength $fixed_points]"]]

# NEW REGISTERS
# The nearest free spare flop on each clock to the registers that the change
# reads and writes.
foreach {role port} [list ctrl $ctrl_flop_port wdata $wdata_flop_port] {
  if {![dict exists $free_flops $port]} {
    error "ECO 2: no free spare flop on $port"
  }
  set flop($role) [nearest [dict get $free_flops $port] $anchor]
  dict set free_flops $port [lsearch -all -inline -not -exact [dict get $free_flops $port] $flop($role)]
  puts "New register $role: [$flop($role) getName] on $port, [microns [distance [center $flop($role)] $anchor]] um from the register block's anchor"
}

set sources [dict create]
for {set i 0} {$i < 8} {incr i} {
  dict set sources address_n $i [qn_net "u_regs.address_q\[$i\]_reg"]
}
dict set sources write_n 0 [qn_net u_regs.write_q_reg]
dict set sources request_sync_n 0 [qn_net u_regs.request_sync_reg]
dict set sources ack_core_n 0 [qn_net u_regs.ack_core_reg]
dict set sources request_q_n 0 [qn_net u_regs.request_q_reg]
dict set sources core_reset 0 [qn_net core_rst_n_sync_reg]
dict set sources request_q_next 0 [d_net u_regs.request_q_reg]
dict set sources read_hold_3_next 0 [d_net {u_regs.read_hold[3]_reg}]
dict set sources read_hold_8_next 0 [d_net {u_regs.read_hold[8]_reg}]
dict set sources peak_entries_next 0 [d_net {u_regs.peak_entries[0]_reg}]
dict set sources peak_entries_next 1 [d_net {u_regs.peak_entries[1]_reg}]
dict set sources wdata_3_n 0 [[$flop(wdata) findITerm QN] getNet]
dict set sources peak_read_clear_n 0 [[$flop(ctrl) findITerm QN] getNet]

# reg_wdata[3] had no load, so it has no net yet; the patch's buffer is its
# port buffer.
set wdata_port [$block findBTerm {reg_wdata[3]}]
if {[$wdata_port getNet] eq "NULL"} {
  error "ECO 2: reg_wdata\[3\] has no net"
}
dict set sources reg_wdata_3 0 [$wdata_port getNet]

set sinks [dict create]
dict set sinks read_hold_3_d 0 [[find_inst {u_regs.read_hold[3]_reg}] findITerm D]
dict set sinks read_hold_8_d 0 [[find_inst {u_regs.read_hold[8]_reg}] findITerm D]
dict set sinks peak_entries_d 0 [[find_inst {u_regs.peak_entries[0]_reg}] findITerm D]
dict set sinks peak_entries_d 1 [[find_inst {u_regs.peak_entries[1]_reg}] findITerm D]
dict set sinks wdata_3_d 0 [$flop(wdata) findITerm D]
dict set sinks peak_read_clear_d 0 [$flop(ctrl) findITerm D]

# Each patch bit: the port bit that it is, if any
set bit_port [dict create]
dict for {name port} $patch_ports {
  set index 0
  foreach bit [dict get $port bits] {
    if {![string is integer $bit]} {
      error "ECO 2: patch port $name is tied to a constant"
    }
    dict set bit_port $bit [list [dict get $port direction] $name $index]
    incr index
  }
  set bound [expr {[dict get $port direction] eq "input" ? [dict exists $sources $name] : [dict exists $sinks $name]}]
  if {!$bound} {
    error "ECO 2: patch port $name is bound to nothing"
  }
}

# A source net may be read behind its buffers. The flops' QN nets fan out
# through BUF cells, and each reader takes the copy whose driver lies nearest
# to it. A port's own net stays behind its buffer, except reg_wdata[3], which
# the patch buffers.
proc buffered_copies {net keep_root} {
  set cells [expr {[llength [$net getBTerms]] ? {^(BUFx|HB)} : {^BUFx}}]
  set copies [expr {$keep_root ? [list $net] : {}}]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $cells [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $copies
}

proc net_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PLACEMENT TARGETS
# Each patch cell's target is the mean of the points it connects to: the
# drivers of the nets it reads, the registers it feeds and the targets of
# other patch cells, settled over 20 passes.
set readers [dict create]
set drivers [dict create]
dict for {name cell} $patch_cells {
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {[dict get $cell port_directions $pin] eq "output"} {
      dict set drivers $bit [list $name $pin]
    } else {
      dict lappend readers $bit [list $name $pin]
    }
  }
}

proc bit_points {bit self} {
  global bit_port sources sinks drivers readers target
  set points {}
  if {[dict exists $bit_port $bit]} {
    lassign [dict get $bit_port $bit] direction port index
    if {$direction eq "input"} {
      lappend points [net_point [dict get $sources $port $index]]
    } else {
      lappend points [center [[dict get $sinks $port $index] getInst]]
    }
  }
  if {[dict exists $drivers $bit]} {
    set other [lindex [dict get $drivers $bit] 0]
    if {$other ne $self && [info exists target($other)]} {
      lappend points $target($other)
    }
  }
  if {[dict exists $readers $bit]} {
    foreach reader [dict get $readers $bit] {
      set other [lindex $reader 0]
      if {$other ne $self && [info exists target($other)]} {
        lappend points $target($other)
      }
    }
  }
  return $points
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set cell_names [lsort -dictionary [dict keys $patch_cells]]
foreach name $cell_names {
  set target($name) $anchor
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach name $cell_names {
    set points {}
    dict for {pin bits} [dict get $patch_cells $name connections] {
      lappend points {*}[bit_points [lindex $bits 0] $name]
    }
    if {[llength $points]} {
      set target($name) [mean $points]
    }
  }
}

# SPARE ASSIGNMENT
# Cells take the nearest free spare of their type to their target, the cells
# with the most fixed neighbours first. A cell pulled towards a far port would
# take a spare in another group, so the targets are taken again from the
# spares chosen, and the assignment is made afresh, for three rounds.
proc spare_type {cell_type} {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_L$} $cell_type -> type]} {
    error "ECO 2: patch cell type $cell_type is no spare type"
  }
  return $type
}
set order {}
foreach name $cell_names {
  set fixed 0
  dict for {pin bits} [dict get $patch_cells $name connections] {
    incr fixed [dict exists $bit_port [lindex $bits 0]]
  }
  lappend order [list $name $fixed]
}
set order [lmap entry [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $order]] {lindex $entry 0}]
set spare_pool $free_gates
for {set round 0} {$round < 3} {incr round} {
  if {$round > 0} {
    foreach name $cell_names {
      set target($name) [center $spare($name)]
    }
    foreach name $cell_names {
      set points {}
      dict for {pin bits} [dict get $patch_cells $name connections] {
        lappend points {*}[bit_points [lindex $bits 0] $name]
      }
      set settled($name) [mean $points]
    }
    foreach name $cell_names {
      set target($name) $settled($name)
    }
  }
  set free_gates $spare_pool
  foreach name $order {
    set type [spare_type [dict get $patch_cells $name type]]
    if {![dict exists $free_gates $type] || ![llength [dict get $free_gates $type]]} {
      error "ECO 2: no free spare $type for $name"
    }
    set spare($name) [nearest [dict get $free_gates $type] $target($name)]
    dict set free_gates $type [lsearch -all -inline -not -exact [dict get $free_gates $type] $spare($name)]
  }
  set length 0
  foreach name $cell_names {
    set length [expr {$length + [distance [center $spare($name)] $target($name)]}]
  }
  puts "Assignment round $round: [microns $length] um from the targets in all"
}

# CONNECTIONS
# Tie connections are cut pin by pin, and every net of the patch gets a net
# of the database: a bound net for an input, a new net otherwise.
proc reader_point {bit} {
  global readers spare
  set points {}
  if {[dict exists $readers $bit]} {
    foreach reader [dict get $readers $bit] {
      lappend points [center $spare([lindex $reader 0])]
    }
  }
  return $points
}

set bit_net [dict create]
dict for {bit entry} $bit_port {
  lassign $entry direction port index
  if {$direction ne "input"} continue
  set root [dict get $sources $port $index]
  set copies [buffered_copies $root [expr {[llength [$root getBTerms]] == 0 || $port eq "reg_wdata_3"}]]
  if {![llength $copies]} {
    error "ECO 2: the port net of $port has no buffer"
  }
  set point [mean [reader_point $bit]]
  set best ""
  set best_distance 1e18
  foreach net $copies {
    set d [distance [net_point $net] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  dict set bit_net $bit $best
  puts "Input $port\[$index\]: net [$best getName] of [llength $copies] copies"
}

proc patch_bit_net {bit} {
  global bit_net block
  if {![dict exists $bit_net $bit]} {
    dict set bit_net $bit [odb::dbNet_create $block eco2_net_$bit]
  }
  return [dict get $bit_net $bit]
}


set cut_ties 0
foreach name $cell_names {
  set inst $spare($name)
  $inst setDoNotTouch 0
  dict for {pin bits} [dict get $patch_cells $name connections] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO 2: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      if {![tie_net [$iterm getNet]]} {
        error "ECO 2: [$inst getName]/$pin is not tied"
      }
      cut_tie $iterm
      incr cut_ties
    }
    $iterm connect [patch_bit_net [lindex $bits 0]]
  }
  $inst setDoNotTouch 1
}

dict for {bit entry} $bit_port {
  lassign $entry direction port index
  if {$direction ne "output"} continue
  if {![dict exists $drivers $bit]} {
    error "ECO 2: patch output $port\[$index\] has no driver in the patch"
  }
  set iterm [dict get $sinks $port $index]
  if {[$iterm getNet] ne "NULL"} {
    if {[tie_net [$iterm getNet]]} {
      cut_tie $iterm
      incr cut_ties
    } else {
      $iterm disconnect
    }
  }
  $iterm connect [patch_bit_net $bit]
}
hold_nets
puts "Tie connections cut: $cut_ties"

# MAP REPORT
set spare_report [open $eco_dir/8_eco_spares.txt w]
puts $spare_report "anchor [microns [lindex $anchor 0]] [microns [lindex $anchor 1]]"
foreach role {ctrl wdata} {
  lassign [center $flop($role)] x y
  puts $spare_report "flop $role [$flop($role) getName] [[$flop($role) getMaster] getName] [microns $x] [microns $y] [microns [distance [list $x $y] $anchor]]"
}
foreach name $cell_names {
  lassign [center $spare($name)] x y
  puts $spare_report "gate $name [$spare($name) getName] [[$spare($name) getMaster] getName] [microns $x] [microns $y] [microns [distance [list $x $y] $anchor]] [microns [distance [list $x $y] $target($name)]]"
}
close $spare_report

finish_edit $eco_dir
write_db $eco_dir/8_eco_placed.odb
