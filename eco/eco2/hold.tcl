set eco_dir $::env(ECO2_DIR)
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/spare_procs.tcl

read_db $eco_dir/8_eco.odb
set block [ord::get_db_block]
read_spef -corner slow $eco_dir/8_eco.spef
read_spef -corner fast $eco_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
record_start

# HOLD TARGET
# Sign-off's hold at FF came within 1 ps of this flow's on release 4.0, and
# the release goal is 5 ps, so endpoints below 8 ps get a spare delay.
set hold_target 8.0

# PATCH CELLS
set handle [open $eco_dir/8_eco_spares.txt]
set patch_cells {}
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] in {flop gate}} {
    lappend patch_cells [lindex $line 2]
  }
}
close $handle
if {![llength $patch_cells]} {
  error "ECO 2: 8_eco_spares.txt names no spare"
}

# ENDPOINTS
# Only paths through the patch are the ECO's to mend. Any other endpoint
# below the target is reported and left as release 4.0 made it.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -slack_max [expr {$hold_target - 0.001}]] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  set through 0
  foreach cell [get_fanin -to $pin -only_cells -flat] {
    if {[get_full_name $cell] in $patch_cells} {
      set through 1
      break
    }
  }
  if {$through} {
    lappend endpoints $name
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    puts [format "Hold below target through the patch: %s %.2f ps, setup %.2f ps" $name $slack $setup]
  } else {
    puts [format "Hold below target outside the patch, left: %s %.2f ps" $name $slack]
  }
}
set endpoints [lsort -unique $endpoints]

# SPARE DELAYS
# Each such data pin is fed through the nearest free spare BUFx2, or an
# inverter pair where no buffer is free within 30 um.
# New routes stay on M2 to M5, so that M6, M7 and the vias up to them keep
# release 4.0's shapes. With M6 open, one rerouted net took it in a trial.
set_routing_layers -signal M2-M5 -clock M4-M7
global_route -start_incremental
lassign [free_spares] free_gates free_flops
set dbu [$block getDbUnitsPerMicron]
set report [open $eco_dir/8_eco_hold.txt w]

proc take_spare {type point} {
  upvar free_gates free_gates
  if {![dict exists $free_gates $type] || ![llength [dict get $free_gates $type]]} {
    return ""
  }
  set inst [nearest [dict get $free_gates $type] $point]
  dict set free_gates $type [lsearch -all -inline -not -exact [dict get $free_gates $type] $inst]
  return $inst
}

proc insert_stage {inst input_net output_net} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      cut_tie $iterm
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $inst setDoNotTouch 1
}

set count 0
foreach name $endpoints {
  set split [string last / $name]
  set sink [find_inst [string range $name 0 [expr {$split - 1}]]]
  set iterm [$sink findITerm [string range $name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  set point [center $sink]
  set buffer [take_spare BUFx2 $point]
  if {$buffer ne "" && [distance [center $buffer] $point] <= 30 * $dbu} {
    set stages [list $buffer]
  } else {
    set stages [list [take_spare INVx1 $point] [take_spare INVx1 $point]]
    if {"" in $stages} {
      error "ECO 2: no spare buffer or inverter pair for $name"
    }
  }
  $iterm disconnect
  set input $net
  set index 0
  foreach stage $stages {
    set output [odb::dbNet_create $block eco2_hold_${count}_$index]
    insert_stage $stage $input $output
    set input $output
    incr index
  }
  $iterm connect $input
  puts $report "$name [join [lmap stage $stages {$stage getName}] ,] [microns [distance [center [lindex $stages 0]] $point]]"
  incr count
}
hold_nets
close $report
puts "Spare delays inserted: $count"

finish_edit $eco_dir
write_db $eco_dir/8_eco_placed.odb
