read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every third LVT cell that has an SLVT twin of the same footprint
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [incr seen] % 3 != 0} continue
  $inst swapMaster $twin
  incr swapped
}

puts "swapped $swapped LVT cells to SLVT"
write_db $::env(SWAPPED_DB)
