# Setup endpoints of a routed database at one corner and one core period, for
# the speed grade's plan: every endpoint below SLACK_MAX ps, with its worst
# path's start, end, launch and capture clock, and the data path's delay split
# into cells and wires. One corner in the session, so that no other corner's
# delays mix in. flow/grade_classes.py sorts the table into classes.
#
#   GRADE_DB=... SPEF=... VIEW_CORNER=slow|typical|fast CLK_PERIOD=833
#   SDC=constraints/smem_func.sdc SLACK_MAX=15 PATHS=out.tsv openroad grade_paths.tcl
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_db $::env(GRADE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -sort_by_slack]
set out [open $::env(PATHS) w]
puts $out [join {slack_ps start end launch capture cell_ps wire_ps cells clock_skew_ps} \t]
set count 0
foreach end $ends {
  set slack [get_property $end slack]
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  # Each step between two points is a cell arc when it ends on a driver and a
  # wire when it ends on a load.
  set cell 0.0
  set wire 0.0
  set cells 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [expr {$cell + $step}]
        incr cells
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  set launch [get_property [get_property $end startpoint_clock] full_name]
  set capture [get_property [get_property $end endpoint_clock] full_name]
  set skew [$end clk_skew]
  puts $out [join [list [format %.1f $slack] [get_full_name $start_pin] [get_full_name $end_pin] \
    $launch $capture [format %.1f $cell] [format %.1f $wire] $cells [format %.1f $skew]] \t]
  incr count
}
close $out
puts "grade_paths: $count endpoints below $::env(SLACK_MAX) ps at $corner, clk period $::env(CLK_PERIOD) ps"
