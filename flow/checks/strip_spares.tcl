read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# dont_touch goes first: odb keeps such instances and their tie nets.
set spare_nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend spare_nets $net
  }
}

# Each spare flop leaves its chain joined round it, so that only the spare
# rules can see the difference.
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set link_in [[$inst findITerm SI] getNet]
    set link_out [[$inst findITerm QN] getNet]
    if {$link_in ne "NULL" && $link_out ne "NULL"} {
      foreach iterm [$link_out getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $link_in
        }
      }
      foreach bterm [$link_out getBTerms] {
        $bterm connect $link_in
      }
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}

puts "removed $removed spare cells and [llength $spare_nets] spare nets"
write_db $::env(STRIPPED_DB)
