set limit_pct [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 25.0}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# COUNT BY THRESHOLD
# Filler and decap cells are left out: the final database gains tens of
# thousands of them, which would dilute the share without changing the logic.
array set count {L 0 SL 0 R 0 other 0}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    incr fill
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
  }
}
set total [expr {$count(L) + $count(SL) + $count(R) + $count(other)}]

puts [format "instances: %d LVT, %d SLVT, %d RVT, %d macros and others, %d filler left out" \
  $count(L) $count(SL) $count(R) $count(other) $fill]

# VERDICT
set share [expr {$total > 0 ? 100.0 * $count(SL) / $total : 0.0}]
set ok [expr {$total > 0 && $share <= $limit_pct}]
puts [format "%s vt/slvt_share: %d of %d instances SLVT, %.2f%%, limit %.2f%%" \
  [expr {$ok ? "pass" : "FAIL"}] $count(SL) $total $share $limit_pct]
puts [format "vt-mix: %d passed, %d failed" $ok [expr {!$ok}]]
if {!$ok} {
  exit 1
}
