# Placed design against its constraints, macro rules and supply connections.
# The log is scanned afterwards for constraints that matched nothing.
set platform_dir $::env(PLATFORM_DIR)
set failed 0

# LIBRARIES AND DESIGN
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONSTRAINTS
read_sdc $::env(SDC)
check_setup -verbose

# MACROS
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failed
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failed
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failed
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro $name overlaps [$other getName]"
      incr failed
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros] checked"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "supply pins not on a supply net: $unconnected"
incr failed $unconnected
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "FAIL power grid $net_name: $message"
    incr failed
  }
}

if {$failed > 0} {
  puts "check_placed: $failed failures"
  exit 1
}
puts "check_placed: macros and supplies clean"
