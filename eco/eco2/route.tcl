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

rename define_corners eco2_define_corners
rename read_liberty eco2_read_liberty
proc define_corners {args} {}
proc read_liberty {args} {}

source flow/eco_route.tcl
