read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every other LVT or RVT cell that has an SLVT twin of the same footprint,
# which takes the share past 25% whatever the Vt step left on RVT. Spare
# cells are dont_touch, and the database refuses to swap them.
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [incr seen] % 2 != 0} continue
  $inst swapMaster $twin
  incr swapped
}

puts "swapped $swapped LVT and RVT cells to SLVT"
write_db $::env(SWAPPED_DB)
