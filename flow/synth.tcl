yosys -import

set top smem
set results $::env(BUILD_DIR)
set reports $results/reports
file mkdir $reports

# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $seq_lib]
set sram_lib $lib_dir/fakeram_256x128.lib

foreach lib [concat $logic_libs [list $sram_lib]] {
  read_liberty -lib $lib
}

# Kit's congestion list, plus every flop without a scan twin (DFFHQx4, the
# asynchronous and negative-edge ones) and the latches, so none can appear.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set rtl_files [split [string trim $::env(RTL_FILES)]]
read_slang -j $::env(NUM_THREADS) --top $top -G RETURN_DEPTH=$::env(RETURN_DEPTH) {*}$rtl_files
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*
select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
# Adders: the prefix network named by ADDER (the kit's default Brent-Kung when
# unset).
set extra_map {}
if {[info exists ::env(ADDER)] && $::env(ADDER) ne ""} {
  set extra_map [list -extra-map +/choices/$::env(ADDER).v]
}
synth -top $top -noabc -run fine: {*}$extra_map

# REGISTER NAMES
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
# ABC maps to LVT alone. Offered SLVT it would take it almost everywhere,
# past the 25% limit; repair swaps cells to SLVT later, only on failing paths.
set abc_constraints $results/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY) -constr $abc_constraints {*}$liberty_args {*}$dont_use_args

# CLEAN-UP
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -mapped -assert
select -assert-none t:\$*

# OUTPUTS
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
