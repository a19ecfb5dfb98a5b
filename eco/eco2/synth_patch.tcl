yosys -import

set results $::env(ECO2_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set liberty_args {}
foreach group {SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  read_liberty -lib $lib_dir/asap7sc7p5t_$group.lib.gz
  lappend liberty_args -liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}

# PATCH
read_verilog -sv eco/eco2/patch.v
hierarchy -check -top smem_eco2_patch
synth -top smem_eco2_patch -flatten -noabc

# SPARE TYPES
# ABC maps to simple gates, and each becomes a spare type of the register
# block's groups: 24 INVx1, 18 NAND2x1 and NOR2x1, 12 AOI21x1 and OAI21x1,
# 6 AOI22x1 and OAI22x1. The groups hold only 6 each of AND2, OR2, XOR2 and
# BUF, so ABC is not offered those.
# A second ABC pass over the first one's gates saves some: 37 gates against
# 42 from one pass.
abc -g NAND,NOR,AOI3,OAI3,AOI4,OAI4
abc -g NAND,NOR,AOI3,OAI3,AOI4,OAI4
techmap -map eco/eco2/spare_cells.v
opt_clean -purge
yosys rename -enumerate -pattern gate_%
check -mapped -assert
select -assert-none t:\$*

tee -o $results/patch_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr $results/patch.v
write_json $results/patch.json
