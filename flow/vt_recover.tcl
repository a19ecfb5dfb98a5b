set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set_thread_count $::env(NUM_THREADS)

# CORNERS
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
}

read_db $build_dir/8_eco.odb
read_spef -corner slow $build_dir/8_eco.spef
read_spef -corner fast $build_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LVT TO RVT
# The RVT twin of a cell has the same footprint and pins, and differs only in
# its implant, so the swap needs no placement or routing. A cell goes to RVT
# where the worst setup path through it keeps more than 250 ps at SS. Such a
# path has at most 660 ps of data delay, and RVT is about a quarter slower, so
# it keeps about 90 ps even where every cell on it is swapped. Clock cells and
# registers keep their Vt, so the tree is untouched. Endpoints that then fall
# below 20 ps of setup slack, and drivers that break the slew or capacitance
# limits, have their swapped cells put back, as do those ahead of endpoints
# whose hold slack falls below 10 ps or its value before: RVT at FF took one
# hold path from 10.0 to 6.8 ps.
set setup_target 20.0
set slack_floor 250.0
set db [ord::get_db]
set block [ord::get_db_block]

proc report_state {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc vt_counts {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

report_state "Before"
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], 10.0)}]
puts "Vt mix before: [vt_counts]"

# CLOCK NETWORK
# Traced from the clock ports through every cell up to the registers' and
# macros' clock pins, so that repair buffers on clock nets are found too.
set clock_nets {}
foreach name {clk reg_clk} {
  lappend clock_nets [[$block findBTerm $name] getNet]
}
set clock_cells [dict create]
set visited [dict create]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|fakeram)} $master]} continue
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
puts "Clock network: [dict size $clock_cells] cells, kept in their Vt"

# Spare cells are dont_touch and keep the Vt they were placed with.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
  if {[regexp {^(SDF|DFF|ICG|DECAP|FILLER|TAPCELL)} $name]} continue
  if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} continue
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst == 1e9 || $worst < $slack_floor} continue
  dict set swapped [$inst getName] [list $inst $master]
}
foreach {name entry} $swapped {
  lassign $entry inst master
  replace_cell [get_cells [string map {\\ ""} $name]] [regsub {_L$} [$master getName] _R]
}
puts "Cells taken to RVT: [dict size $swapped]"
report_state "After the swap"

# REVERSALS
for {set pass 0} {$pass < 3} {incr pass} {
  set reverted 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -slack_max [expr {$setup_target - 0.001}]] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -slack_max [expr {$hold_floor - 0.001}]] {
    lappend endpoints [get_property $path endpoint]
  }
  set cells {}
  if {[llength $endpoints]} {
    set cells [get_fanin -to $endpoints -only_cells -flat]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    lappend cells [get_cells -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend cells [get_cells -of_objects $driver]
      }
    }
  }
  foreach cell $cells {
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    set key [string map {\\ ""} $name]
    foreach candidate [list $key $name] {
      if {[dict exists $swapped $candidate]} {
        lassign [dict get $swapped $candidate] inst master
        replace_cell $cell [$master getName]
        dict unset swapped $candidate
        incr reverted
        break
      }
    }
  }
  puts "Reversal pass $pass: $reverted cells back to LVT"
  if {$reverted == 0} break
}
report_state "After the reversals"
puts "Cells left in RVT: [dict size $swapped]"
puts "Vt mix after: [vt_counts]"

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < min($setup_before, $setup_target) - 0.5} {
  error [format "setup %.1f ps after the Vt swap, against %.1f ps before" $setup_slack $setup_before]
}

write_db $build_dir/8_eco.odb
