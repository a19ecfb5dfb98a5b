set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M7 straps share one pitch and one centre line, so that over the SRAM
# row an M5 strap and the M7 strap above it can be joined by a stacked via
# without any M6 strap. Each strap pair (VDD, VSS) repeats every 8.64 um.
set pitch 8.64
set m5_width 0.216
set m7_width 0.544
set m5_offset 2.0
set m7_offset [expr {$m5_offset + ($m5_width - $m7_width) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$pitch / 2.0 - $m5_width}] \
  -pitch $pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {5.4 - 0.288}] -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$pitch / 2.0 - $m7_width}] \
  -pitch $pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's default pitch stand 34 nm apart; the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The core M5 straps run on over the SRAMs and land on their M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 OFF THE SRAM ROW
# M6 is the only horizontal layer over the SRAMs, so its straps are cut back
# to the pads under each M7 strap of the same net. What stays is a stack of
# V5 and V6 every strap row, which feeds the M5 straps from M7.
set row_bottom [expr {1e12}]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set row_bottom [expr {$row_bottom - round(2.0 * $dbu)}]

set m6 [[[ord::get_db] getTech] findLayer M6]
set m7 [[[ord::get_db] getTech] findLayer M7]
set trimmed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box yMin] < $row_bottom} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      foreach column $columns {
        lassign $column c0 c1
        if {$c1 <= $x0 || $c0 >= $x1} continue
        odb::dbSBox_create $swire $m6 [expr {max($c0, $x0)}] $y0 [expr {min($c1, $x1)}] $y1 STRIPE
      }
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "M6 straps cut back to via pads over the SRAM row: $trimmed"

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
