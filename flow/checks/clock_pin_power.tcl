proc fail {message} {
  puts "Error: clock_pin_power: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} { fail "missing file $path" }
  return $path
}

proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

proc power_mw {results} {
  lmap watts [lrange $results 0 3] { expr {$watts * 1e3} }
}

foreach name {SIGNOFF_RUN CHECK_DB CLOCK_PIN_POWER} {
  if {![info exists ::env($name)]} { fail "environment variable $name is not set" }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set run $::env(SIGNOFF_RUN)
set report [need $run/report.json]
set spef [need $run/parasitics/TT.spef]
set activity [need $run/activity/activity.tcl]
set ports [need $run/power/ports.sdc]
set macro_lib [need $run/power/macro0.lib]
set database [need $::env(CHECK_DB)]

if {[catch {

# FIGURES FROM SIGN-OFF
set handle [open $report]
set text [read $handle]
close $handle
foreach key {internal_power_mw switching_power_mw leakage_power_mw} {
  if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $text -> signoff($key)]} {
    fail "$report has no $key"
  }
}
set periods [regexp -all -inline {"period_(\w+)_ns": ([0-9.eE+-]+)} $text]
if {[llength $periods] == 0} { fail "$report has no period_<clock>_ns figures" }

# SIGN-OFF ACTIVITY
# The file is sign-off's own Tcl; it is parsed line by line rather than
# sourced, and its closing loop, which applies the array, is skipped.
set handle [open $activity]
set number 0
set trailer 0
while {[gets $handle line] >= 0} {
  incr number
  if {$trailer} continue
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    set key [string map {\\[ [ \\] ]} $key]
    if {[string first \\ $key] >= 0 || ![string is double -strict $density] || ![string is double -strict $duty]} {
      fail "$activity:$number: cannot read '$line'"
    }
    set rate($key) [list $density $duty]
  } elseif {[string match "foreach *" $line]} {
    set trailer 1
  } else {
    fail "$activity:$number: cannot read '$line'"
  }
}
close $handle
puts "activity entries [array size rate]"

# LIBERTY
set libs {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} { fail "expected one $family $vt TT Liberty file, found [llength $found]" }
    lappend libs {*}$found
  }
}
lappend libs $macro_lib
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }

# DATABASE AND PARASITICS
read_db $database
set divider {}
set handle [open $spef]
while {[gets $handle line] >= 0 && $divider eq {}} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $handle
if {$divider eq {}} { fail "$spef has no *DIVIDER line" }
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# CLOCKS AND PORTS
# The kit's Liberty is in ps and the macro's in ns; the command units are set
# to ns so that report.json's periods and ports.sdc read as written.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set clock_ports {}
foreach {- name period} $periods {
  set port [get_ports -quiet $name]
  if {$port eq {}} { fail "report.json gives period_${name}_ns but the block has no port $name" }
  create_clock -name $name -period $period $port
  lappend clock_ports $name
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "clock %s period %.4f ns" [get_property $clock full_name] [expr {[$clock period] * 1e9}]]
}
source $ports

# CLOCK NETWORK
# Traced from the clock ports through buffers, inverters and clock gates. The
# timer's own clock network overshoots: macro0.lib gives the SRAM a
# combinational clk to rd_out arc, so it carries the clock into the read data.
set block [ord::get_db_block]
set queue [lmap name $clock_ports { get_nets [[[$block findBTerm $name] getNet] getName] }]
set into_logic {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set key [get_full_name $net]
  if {[info exists clock_net($key)]} continue
  set clock_net($key) 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set cell_name [$cell name]
    if {[$cell is_buffer] || [$cell is_inverter] || ([string match ICG* $cell_name] && [get_property $pin lib_pin_name] eq "CLK")} {
      foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[$out net] ne "NULL"} { lappend queue [$out net] }
      }
    } elseif {![regexp {^(SDF|DFF|ICG|fakeram)} $cell_name]} {
      lappend into_logic [get_full_name $pin]
    }
  }
}
puts "clock nets [array size clock_net]"
if {[llength $into_logic]} {
  puts "clock reaches [llength $into_logic] logic inputs, e.g. [lrange $into_logic 0 4]"
}

# PINS AND PORTS
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} continue
  set net [$pin net]
  set inst [$pin instance]
  if {$net eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
  set name [activity_name $pin]
  if {![info exists rate($name)]} { fail "no sign-off activity for pin $name" }
  set on_clock [info exists clock_net([get_full_name $net])]
  lappend pins $pin $name $on_clock
  if {$on_clock} {
    set inst_name [get_full_name $inst]
    set clocked($inst_name) $inst
    if {[get_property $pin direction] eq "output"} { set drives_clock($inst_name) 1 }
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![info exists rate($name)]} { fail "no sign-off activity for port $name" }
  lappend inputs $port $name [expr {$name in $clock_ports}]
}

# FULL ACTIVITY
foreach {pin name -} $pins { sta::set_power_pin_activity $pin {*}$rate($name) }
foreach {port name -} $inputs { sta::set_power_input_port_activity $port {*}$rate($name) }
set scene [sta::cmd_scene]
lassign [power_mw [sta::design_power $scene]] internal switching leakage total
puts [format "full activity: internal %.4f switching %.4f leakage %.4f total %.4f mW" \
  $internal $switching $leakage $total]
foreach {key value} [list internal_power_mw $internal switching_power_mw $switching leakage_power_mw $leakage] {
  set expected $signoff($key)
  set match [expr {abs($value - $expected) <= 1e-3 * abs($expected)}]
  puts [format "%s %s %.4f, report.json %.4f" [expr {$match ? "match" : "MISMATCH"}] $key $value $expected]
  if {!$match} { fail "$key differs from report.json by more than 0.1%" }
}

# CLOCK-ONLY ACTIVITY
# Pins off the clock network keep sign-off's duty with no toggles, so that the
# state-dependent internal power of registers is weighted as in the workload.
set clock_pins 0
foreach {pin name on_clock} $pins {
  lassign $rate($name) density duty
  if {$on_clock} {
    incr clock_pins
  } else {
    set density 0
  }
  sta::set_power_pin_activity $pin $density $duty
}
foreach {port name on_clock} $inputs {
  lassign $rate($name) density duty
  sta::set_power_input_port_activity $port [expr {$on_clock ? $density : 0}] $duty
}
puts "clock network pins $clock_pins"
lassign [power_mw [sta::design_power $scene]] internal switching leakage total
puts [format "clock-only activity: internal %.4f switching %.4f leakage %.4f total %.4f mW" \
  $internal $switching $leakage $total]

# PER INSTANCE
set handle [open $::env(CLOCK_PIN_POWER).partial w]
puts $handle "instance\tcell\tdrives_clock\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers 0.0
set macros 0.0
foreach inst_name [lsort [array names clocked]] {
  set inst $clocked($inst_name)
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $handle [join [list [string map {\\ {}} $inst_name] $cell [info exists drives_clock($inst_name)] {*}$power] \t]
  if {[regexp {^(SDF|DFF)} $cell]} {
    set registers [expr {$registers + [lindex $power 0]}]
  } elseif {[string match fakeram* $cell]} {
    set macros [expr {$macros + [lindex $power 0]}]
  }
}
close $handle
file rename -force $::env(CLOCK_PIN_POWER).partial $::env(CLOCK_PIN_POWER)
puts [format "register clock pins internal %.4f mW" [expr {$registers * 1e3}]]
puts [format "SRAM clock pins internal %.4f mW" [expr {$macros * 1e3}]]

} message]} {
  fail $message
}
puts "clock_pin_power: wrote $::env(CLOCK_PIN_POWER)"
