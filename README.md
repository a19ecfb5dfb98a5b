# Kimolos-SMEM

Kimolos-SMEM is the shared vector memory of one cluster of eight PEs in a
camera SoC's vision array. It holds 32 KB in eight 256x128 SRAM banks and serves
one vector of eight 128-bit lane requests per cycle. Odd-stride linear vectors
pass a pipelined 8x8 omega network at a fixed load latency of 9 cycles. All
other vectors are split into conflict-free rounds by a sorter, with the array
stalled, and their results are reassembled in a two-entry return buffer. Read
data comes back through a mirrored second omega network. A four-phase register
port on its own clock gives configuration and conflict counters. The block is
implemented flat in ASAP7 on a seven-layer stack (M1 to M7) and sold in two
speed grades of one die: 1.2 GHz and 1.1 GHz.

![Routed layout of release 6.0](runs/signoff-eighteenth/final.png)

The block is **signed off** as release 6.0 in both grades: one `make signoff`
of commit 5aa6a0e from a clean clone and an empty build folder (run
signoff-eighteenth, record `runs/signoff-eighteenth.rst`) ended in SIGNOFF
PASS under `signoff run signoff/smem_1200.toml --release` (1.2 GHz) and
`signoff run signoff/smem.toml --release` (1.1 GHz) on that build, and every
own check of `make signoff` passed or failed only on a row listed in
`signoff/pending`. Commit 7f313f0 holds its views and record.

Release 6.0 is a new base with a two-entry return buffer (`RETURN_DEPTH` 2,
the planned depth; `ID` reads 0x534D0302), closed at 833 ps. It takes release
5.0's place in the array unchanged: the outline, pins, pin order and abstract
LEF are release 5.0's, and behind the array sequencer's rule no vector waits
for an entry, so the cycle behaviour at the ports in the array is release
5.0's too (plan, Size). The hand-off views hold one SDC per mode and grade.

## Targets and results

Figures are sign-off's own extraction and timing, from run
signoff-eighteenth, on one database. SRAM paths rest on a typical-only
abstract and are estimates.

| Target | 1.2 GHz limit | 1.2 GHz result | 1.1 GHz limit | 1.1 GHz result |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 833 ps, setup slack >= 0 | +33.1 ps at SS, +115.5 at TT, +156.2 at FF | 909 ps | +109.1 / +191.5 / +232.2 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +25.1 / +15.5 / +9.6 ps | slack >= 0 | +25.1 / +15.5 / +9.6 ps |
| Scan shift at 100 MHz | setup and hold met | +185.2 ps at SS | setup and hold met | +261.2 ps at SS |
| Linear bandwidth, load latency | 153.6 GB/s, 10 cycles | 153.7 GB/s, 9 cycles | 140.8 GB/s, 10 cycles | 140.8 GB/s, 9 cycles |
| Indexed rate, in the array | 5 cycles per vector | 5.00 (one block alone 4.00) | 5 | 5.00 (one block alone 4.00) |
| Power on the workload at TT (goal) | 114.9 mW | 107.0 mW | 105.3 mW | 98.0 mW |
| Static IR drop (SRAM 6.6 / 6.0 mW) | 3% | 2.49% | 3% | 2.28% |
| Cell area (goal) | 8,876 um2 | 8,092.4 um2, 55,095 placed cells | 8,876 um2 | the same |
| Port registers from the mean arrival | 41.65 ps | 25.5 ps at SS | 45.45 ps | the same |
| Clock slew at TT; data slew at SS | 60 ps; 320 ps | 41.1 ps; 319 ps | 60; 320 ps | the same |
| SLVT share (own check) | 25% | 1.51% | 25% | the same |
| DRC, LVS | no error class beyond a stock block's | pass | the same | pass |

The indexed rate in the array is that of the two-block bench behind the
sequencer rule (`make rate`, one-round stream); one block alone is sign-off's
`workload` bench, and it takes two-round vectors at 4.50 cycles per vector at
depth 2 (`make rate`). Mean register arrival of `clk` at SS is 286.8 ps (aim
300 ps). The hand-off check passed 92 items and its fault case failed 22.
Runs are listed in [runs/runs.rst](runs/runs.rst).

## Releases

* **6.0** (run signoff-eighteenth): a new base at `RETURN_DEPTH` 2, closed
  at 1.2 GHz and signed off at 1.2 and 1.1 GHz. `make signoff` at commit
  5aa6a0e builds it from an empty folder; commit 7f313f0 holds its views and
  record. (Run signoff-seventeenth passed both grades on a build of 3e32221
  whose ECO stage was rerun at 7442c4c; its views are superseded.)
* **5.0** (run signoff-sixteenth): the same RTL at `RETURN_DEPTH` 3.
  `make signoff` at commit 8df394d builds it; that commit holds its views and
  record.
* **4.1** (run signoff-fifteenth): ECO 2 in metal alone on release 4.0's
  final database. `make signoff` at commit 7d576fa builds release 4.0 and
  then ECO 2 with the patches and scripts of `eco/eco2`; commit 756c9be holds
  its views and record.
* **4.0** (run signoff-fourteenth): stage inputs of commit 24ab62d; commit
  1e4060e holds its views and record.
* **3.1** (run signoff-twelfth): ECO 1 on release 3.0. Commit 87c0b06 builds
  it. **3.0** (run signoff-eleventh): `make final` at commit 87c0b06.
* **2.1**: commit 628919b. **2.0**: commit 6c6de7d.

## Open items and known weaknesses

Open items, each in `signoff/pending` with its figure:

* On the final database four cells that repair placed after the spares
  (three long-wire buffers and one hold buffer) lie up to 38.4 um from a
  spare group against 30 um in the plan.
* On the placed database the 984 spare cells are 2.05% of 48,005 instances,
  against about 1% to 2%; on the final database they are 1.79%.

Known weaknesses:

* SRAM clock leads at FF are -1.0 to 43.1 ps against the 50 ps aimed at:
  bank 5's clock arrives 1 ps after the mean register arrival. Hold buffers
  cover the SRAM inputs, and sign-off's hold passes at every corner.
* The static IR drop is 2.49% at 1.2 GHz, above the plan's estimate,
  with its worst node on a top-tree clock buffer; the cause is not traced.
* The P0 clock gates open in every unstalled cycle, so an idle array clocks
  about 1,160 more flip-flops; the cost, about 2 mW per block at 1.2 GHz, is
  an estimate that no power run measured.
* Builds differ from the tree stage on, so only the build that wrote `views/`
  passes the rebuilt check.
* The reorder of the scan chains after the tree can leave a chain's first
  flip-flop, a port register, on a late leaf; the ECO stage replaces such a
  head (chain 5 in both builds of release 6.0).
* `PEAK_ENTRIES` never reads above 2 in one block at any depth.
* At `RETURN_DEPTH` 3 one mutant of the return buffer survives the mutation
  run; `make formal-retbuf RETURN_DEPTH=3` proves that no delivery reads the
  words it corrupts. At depth 2 every mutant drawn is caught.
* SRAM timing rests on a typical-only abstract. drc ran on 87 of the die's
  435 windows, as sign-off draws them.

## Tools

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, GNU make,
rumur for `make model`, and SymbiYosys with yices for `make formal-retbuf`.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the model tests, the two-block bench of the sequencer rule (both
blocks at `RETURN_DEPTH` 2, the shipped depth), sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the 1.2 GHz
grade's `design` and `bench`, and the flow through placement with its own
checks and `signoff run --early` for both grades.

`make signoff` builds the block from the RTL (`make final`), closed at 833 ps,
then its hand-off and hand-off check, the own checks (scan flush, four-state
reset, Vt mix, GDS layers, drop-in pins, floorplan, spare and scan targets),
sign-off of both grades (`signoff/smem_1200.toml`, `signoff/smem.toml`), the
clock report and the setup classes at 833 and 909 ps. `make rate` measures
the indexed rate at depths 1 to 4, in one block and in the two-block bench.
`NUM_THREADS` (8), `RETURN_DEPTH` (2), `FLOORPLAN` (B) and `CLK_PERIOD` (833,
the flow's grade) can be set on the command line; stages rerun when their
inputs' content or a setting changes. Run one make at a time in a build
folder, and never a second thread count in it.

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbenches, reference model, cases and own-check benches |
| `constraints/`, `flow/` | SDC by mode, period by grade; technology, synthesis, stage, hand-off and check scripts |
| `signoff/` | sign-off configurations of both grades and the specification's limits |
| `formal/` | the return buffer's property check, written for `RETURN_DEPTH` 3 |
| `doc/`, `views/`, `runs/` | specification and notes; committed hand-off views; runs and records |
