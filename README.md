# Kimolos-SMEM

Kimolos-SMEM is the shared vector memory of one cluster of eight PEs in a
camera SoC's vision array. It holds 32 KB in eight 256x128 SRAM banks and serves
one vector of eight 128-bit lane requests per cycle. Odd-stride linear vectors
pass a pipelined 8x8 omega network at a fixed load latency of 9 cycles. All
other vectors are split into conflict-free rounds by a sorter, with the array
stalled, and their results are reassembled in a return buffer. Read data comes
back through a mirrored second omega network. A four-phase register port on its
own clock gives configuration and conflict counters. The block is implemented
flat in ASAP7 on a seven-layer stack (M1 to M7) and sold in two speed grades of
one die: 1.2 GHz and 1.1 GHz.

![Routed layout of release 5.0](runs/signoff-sixteenth/final.png)

The block is **signed off** as release 5.0 in both grades: run
signoff-sixteenth (record `runs/signoff-sixteenth.rst`) ended in SIGNOFF PASS
under `signoff run signoff/smem_1200.toml --release` (1.2 GHz) and `signoff
run signoff/smem.toml --release` (1.1 GHz), on one build of the stage
inputs of commit f12ce2c; commit 8df394d holds its views and record.
Release 5.0 is a new base with ECO 2 (interface, Clearing reads) in the RTL,
closed at 833 ps. It takes release 4.1's place in the array unchanged: the
outline, pins, pin order and abstract LEF are release 4.1's, and so is the
cycle behaviour at the ports. The hand-off views in `views/` are release
5.0's, with one SDC per mode and grade.

## Targets and results

Figures are sign-off's own extraction and timing, from run signoff-sixteenth,
on one database. SRAM paths rest on a typical-only abstract and are estimates.

| Target | 1.2 GHz limit | 1.2 GHz result | 1.1 GHz limit | 1.1 GHz result |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 833 ps, setup slack >= 0 | +32.7 ps at SS, +129.1 at TT, +178.1 at FF | 909 ps | +108.7 / +205.1 / +254.1 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +27.4 / +17.9 / +9.7 ps | slack >= 0 | the same |
| Scan shift at 100 MHz | setup and hold met | +203.7 ps at SS | setup and hold met | +279.7 ps at SS |
| Linear bandwidth, load latency | 153.6 GB/s, 10 cycles | 153.7 GB/s, 9 cycles | 140.8 GB/s, 10 cycles | 140.8 GB/s, 9 cycles |
| Indexed rate | 5 cycles per vector | 4.00 at depth 3 | 5 | 4.00 |
| Power on the workload at TT (goal) | 114.9 mW | 107.2 mW | 105.3 mW | 98.3 mW |
| Static IR drop (SRAM 6.6 / 6.0 mW) | 3% | 2.24% | 3% | 2.05% |
| Cell area (goal) | 8,876 um2 | 8,777.7 um2, 58,704 placed cells | 8,876 um2 | the same |
| Port registers from the mean arrival | 41.65 ps | 31.2 ps at SS | 45.45 ps | the same |
| Clock slew at TT; data slew at SS | 60 ps; 320 ps | 44.2 ps; 311.8 ps | 60; 320 ps | the same |
| SLVT share (own check) | 25% | 1.55% | 25% | the same |
| DRC, LVS | no error class beyond a stock block's | pass | the same | pass |

Mean register arrival of `clk` at SS is 288.7 ps (aim 300 ps). No setup
endpoint lies below 15 ps at any corner at either period. The hand-off
check passed 92 items and its fault case failed 22. Runs are listed in
[runs/runs.rst](runs/runs.rst).

## Releases

* **5.0** (run signoff-sixteenth): a new base with ECO 2 in the RTL, closed
  at 1.2 GHz and signed off at 1.2 and 1.1 GHz. Stage inputs of commit f12ce2c; commit 8df394d holds its views
  and record, and `make signoff` there builds it and signs off both grades.
* **4.1** (run signoff-fifteenth): ECO 2 in metal alone on release 4.0's
  final database. `make signoff` at commit 7d576fa builds release 4.0 and
  then ECO 2; commit 756c9be holds its views and record.
* **4.0** (run signoff-fourteenth): stage inputs of commit 24ab62d; commit
  1e4060e holds its views and record.
* **3.1** (run signoff-twelfth): ECO 1 on release 3.0. Commit 87c0b06 builds
  it. **3.0** (run signoff-eleventh): `make final` at commit 87c0b06.
* **2.1**: commit 628919b. **2.0**: commit 6c6de7d.

## Open items and known weaknesses

Open items, each in `signoff/pending` with its figure:

* Two long-wire buffers that repair placed after the spares, at the north
  end of the bank 4 and 5 channel, lie up to 34.8 um from a spare group
  against 30 um in the plan. The port buffers and SRAM gates that release
  4.0 left beyond it are now covered.

Known weaknesses:

* SRAM clock leads at FF are 23 to 32 ps against the 50 ps aimed at: every
  SRAM gate already hangs on the earliest node the tree allows. Hold buffers
  cover the SRAM inputs.
* The P0 clock gates open in every unstalled cycle, so an idle array clocks
  about 1,160 more flip-flops; the cost, about 2 mW per block at 1.2 GHz, is
  an estimate that no power run measured.
* Builds differ from the tree stage on, so only the build that wrote `views/`
  passes the rebuilt check.
* One mutant survives in the return buffer's write select (`make
  formal-retbuf` proves no delivery reads the words it corrupts).
* `PEAK_ENTRIES` never reads above 2 in one block at any depth.
* SRAM timing rests on a typical-only abstract. drc ran on 87 of the die's
  435 windows, as sign-off draws them.

## Tools

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, GNU make,
and rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the model tests, the two-block bench of the sequencer rule, sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the 1.2 GHz
grade's `design` and `bench`, and the flow through placement with its own
checks and `signoff run --early` for both grades.

`make signoff` builds the block from the RTL (`make final`), closed at 833 ps,
then its hand-off and hand-off check, the own checks (scan flush, four-state
reset, Vt mix, GDS layers, drop-in pins, floorplan, spare and scan targets),
sign-off of both grades (`signoff/smem_1200.toml`, `signoff/smem.toml`), the
clock report and the setup classes at 833 and 909 ps. `NUM_THREADS` (8),
`RETURN_DEPTH` (3), `FLOORPLAN` (B) and `CLK_PERIOD` (833, the flow's grade)
can be set on the command line; stages rerun when their inputs' content or a
setting changes. Run one make at a time in a build folder, and never a second
thread count in it.

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbenches, reference model, cases and own-check benches |
| `constraints/`, `flow/` | SDC by mode, period by grade; technology, synthesis, stage, hand-off and check scripts |
| `signoff/` | sign-off configurations of both grades and the specification's limits |
| `doc/`, `views/`, `runs/` | specification and notes; committed hand-off views; runs and records |
