set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_THREADS)

# SLOW CORNER
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# The port drivers named in the constraints are RVT buffers.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_db $build_dir/3_pdn.odb
read_sdc $::env(SDC)

source $tech_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells sized for other Vt than LVT and SLVT are not used.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_SRAM DFFHQx4* DFFLQ* ICG* SDF*}

# PORT REGISTERS
# Each lane and sequencer port register starts fixed in the bottom rows under
# its pin, so that global placement pulls the logic behind it toward the edge
# instead of pulling the register away. Registers shared by several ports and
# ports with several registers (the stall and mode decode) are left to the
# placer.
set block [ord::get_db_block]
set port_registers {}

foreach port [get_ports {pe_valid[*] pe_store[*] pe_addr[*] pe_wdata[*] seq_mode[*] seq_base[*] seq_offset[*] seq_stride[*]}] {
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend input_ports([sta::sta_to_db_inst $cell]) [get_full_name $port]
    }
  }
}
foreach inst [array names input_ports] {
  if {[llength $input_ports($inst)] == 1} {
    lappend port_registers [list $inst [lindex $input_ports($inst) 0]]
  }
}

foreach port [get_ports {pe_rdata[*] pe_rvalid[*] seq_stall seq_rindexed}] {
  set registers {}
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend registers [sta::sta_to_db_inst $cell]
    }
  }
  if {[llength $registers] == 1} {
    lappend port_registers [list [lindex $registers 0] [get_full_name $port]]
  }
}

# pin position and width of each register, west to east
set targets {}
set register_width 0
foreach entry $port_registers {
  lassign $entry inst port
  set box [[$block findBTerm $port] getBBox]
  set width [[$inst getMaster] getWidth]
  set register_width [expr {$register_width + $width}]
  lappend targets [list [expr {([$box xMin] + [$box xMax] - $width) / 2}] $width $inst]
}
set targets [lsort -integer -index 0 $targets]

# The registers stand in columns, one per row of the band, which is sized
# to be half full so that the port inverters and first gates fit between
# the columns.
set core [$block getCoreArea]
set row_count [expr {int(ceil(2.0 * $register_width / [$core dx]))}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set band_rows {}
foreach entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$row_count - 1}]] {
  lappend band_rows [lindex $entry 1]
}

set site_width [[[lindex $band_rows 0] getSite] getWidth]
set column_end [$core xMin]
for {set first 0} {$first < [llength $targets]} {incr first $row_count} {
  set column [lrange $targets $first [expr {$first + $row_count - 1}]]
  set sum 0
  set column_width 0
  foreach target $column {
    lassign $target want width
    set sum [expr {$sum + $want}]
    set column_width [expr {max($column_width, $width)}]
  }
  set x [expr {$sum / [llength $column]}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set x [expr {max(min($x, [$core xMax] - $column_width), $column_end)}]
  if {$x + $column_width > [$core xMax]} {
    error "port register column at [expr {double($x) / [$block getDbUnitsPerMicron]}] um runs past the core"
  }
  foreach target $column row $band_rows {
    if {$target eq ""} break
    set inst [lindex $target 2]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
  set column_end [expr {$x + $column_width}]
}
puts [format "Port registers fixed under their pins: %d in %d rows" [llength $port_registers] $row_count]

# GLOBAL PLACEMENT
# The network stages are wiring-bound, so placement is routability-driven; it is
# also timing-driven because each stage must cross the block inside one cycle.
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# The port registers go back to the legalizer and timing repair.
foreach entry $port_registers {
  [lindex $entry 0] setPlacementStatus PLACED
}

# SPARE CELLS
# Placed before stitching, so that the spare flops join the chains.
source $flow_dir/spares.tcl
place_spares $build_dir/4_spares.txt

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# OpenROAD 26Q2 crashed in the next repair_design (signal 11 in
# RepairDesign::repairDriver) once the chains were stitched in the same session,
# so repair and legalization start from a database of their own.
write_db $build_dir/4_place_global.odb
