# The release's routing script reads no RVT Liberty, since its Vt step comes
# after routing, while this database holds RVT cells. Every library is read
# here first, and the script's own corner and library commands are then
# skipped, so that it times and checks the whole netlist.
set platform_dir $::env(PLATFORM_DIR)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
}

# The release's script opens M2 to M7 to the global router; ECO 2 keeps M6
# and M7 as release 4.0 left them.
rename set_routing_layers eco2_set_routing_layers
proc set_routing_layers {args} {
  eco2_set_routing_layers -signal M2-M5 -clock M4-M7
}

rename define_corners eco2_define_corners
rename read_liberty eco2_read_liberty
proc define_corners {args} {}
proc read_liberty {args} {}

source flow/eco_route.tcl
