# SCAN REPLACEMENT
# Every DFFHQNx* becomes the SDFHx* of the same drive and Vt. Both have QN with
# the same polarity, so D, CLK and QN keep their nets. SI is tied low here and
# stitched by location once the flops are placed. swapMaster refuses masters
# with more pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set scan_tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm L] connect $scan_tie_net

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend unswapped [$inst getName]
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie_net
  incr swapped
}

puts "Scan replacement: $swapped flops swapped, [llength $unswapped] flops without a scan twin"
if {[llength $unswapped] > 0} {
  puts "  [lrange $unswapped 0 9]"
}
