yosys -import

# Functional models of the standard cells from the typical Liberty files. The
# clock gates have only a state table, which read_liberty skips, so their model
# is written by hand in tests/models.
foreach lib [split [string trim $::env(CELL_LIBS)]] {
  read_liberty -ignore_miss_func $lib
}
opt_clean
write_verilog -noattr $::env(CELL_MODELS)
