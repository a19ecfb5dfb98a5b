# Kimolos-SMEM

Kimolos-SMEM is the shared vector memory of one cluster of eight PEs in a camera
SoC's vision array. It holds 32 KB in eight 256x128 SRAM banks and serves one
vector of eight 128-bit lane requests per cycle. Odd-stride linear vectors pass
a pipelined 8x8 omega network at a fixed load latency of 9 cycles. All other
vectors are split into conflict-free rounds by a sorter, with the array stalled,
and their results are reassembled in a return buffer. Read data comes back
through a mirrored second omega network. A four-phase register port on its own
clock gives configuration and conflict counters. The block is implemented flat
in ASAP7 on a seven-layer stack (M1 to M7) at 1.1 GHz.

![Routed layout of release 4.1](runs/signoff-fifteenth/final.png)

The block is **signed off** as release 4.1: run signoff-fifteenth (record
`runs/signoff-fifteenth.rst`) ended in SIGNOFF PASS under `signoff run
signoff/smem_eco2.toml --release`, and `signoff run signoff/smem.toml
--release` passed on release 4.0's database in the same build. Release 4.1 is
ECO 2, made in metal alone on release 4.0's final database with its spare
cells: `CTRL[3]` makes a read of `PEAK_ENTRIES` clear it, and `ID` reads
revision 0x03 (interface, Clearing reads; plan, ECO 2). No cell was added,
removed, moved or resized. 41 spares in the register block's two groups were
connected, and nine masks changed: M1 to M5 and V1 to V4. M6, M7, V5, V6 and
every base layer are release 4.0's. The hand-off views in `views/` are
release 4.1's. Release 4.1's change is now in main's RTL, model, bench and
traces, for release 5.0 (a 1.2 GHz speed grade on a new base, under way); the
new base is not yet built, so the figures below are release 4.1's.

## Targets and results

Figures are sign-off's own extraction and timing, from run signoff-fifteenth.
SRAM paths rest on a typical-only abstract and are estimates.

| Target | Limit | Result |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 909 ps, setup slack >= 0 | +32.5 ps at SS, +139.4 at TT, +192.6 at FF |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +17.7 ps at SS, +11.8 at TT, +9.3 at FF |
| Scan shift at 100 MHz | setup and hold met | setup +167.5 ps at SS; hold as above |
| Metal-only change (frozen, goals) | 0 cells added, removed, moved or resized; at most 122 nets | 0, 0, 0, 0; 67 nets; base layers, tree, M6, M7, V5, V6 unchanged |
| Mean register arrival of `clk` at SS | at most 300 ps (aim) | 289.0 ps (own clock report), release 4.0's tree |
| Clock slew at TT; data slew | 60 ps; 320 ps | 39.1 ps; 308.3 ps at SS |
| Linear bandwidth and load latency | 140.8 GB/s; at most 10 cycles | 140.8 GB/s; 9 cycles |
| Indexed rate | at most 5 cycles per vector | 4.00 at depth 3 for one block, 5.00 behind the sequencer rule |
| Power on the workload at TT (goal) | at most 105.3 mW | 98.1 mW, clock network 5.65 mW |
| Cell area (goal) | at most 8,876 um2 | 8,735.9 um2, 57,218 placed cells (896 spares) |
| Static IR drop | 3% per rail | 1.36% |
| DRC, LVS | no error class beyond a stock block's | pass |

The hand-off check passed 88 items on release 4.1's views, and its fault case
failed 22. The netlists, SPEF and GDS of the hand-off are written to
`build/smem_eco2/handoff` and, as build results, are not committed. Runs are
listed in [runs/runs.rst](runs/runs.rst).

## Releases

* **4.1** (run signoff-fifteenth): ECO 2 on release 4.0's final database.
  Commit 756c9be holds its views and record; `make signoff` at commit
  7d576fa builds release 4.0 and then ECO 2, and signs off both. On a new machine, from an
  empty folder at 7d576fa, it passed release 4.0 and failed ECO 2 on
  `rebuilt` alone (`runs/eco2-third-build.rst`).
* **4.0** (run signoff-fourteenth): stage inputs of commit 24ab62d; commit
  1e4060e holds its views and record. Later commits build the same stages.
* **3.1** (run signoff-twelfth): ECO 1 on release 3.0. Commit 87c0b06 builds
  it. **3.0** (run signoff-eleventh): `make final` at commit 87c0b06.
* **2.1**: commit 628919b. **2.0**: commit 6c6de7d.

## Open items and known weaknesses

Open items, each in `signoff/pending` with its figure:

* On release 4.0's final database, and so on 4.1's, 32 cells (west-edge port
  buffers and the bank-0 SRAM gate, placed by the tree stage after the
  spares) lie up to 38.6 um from a spare group, against 30 um in the plan.
  `make signoff` reports it and goes on.
* Builds differ from the tree stage on, so only the build that wrote `views/`
  passes the rebuilt check. Two more clean builds made the same ECO by query;
  the second failed only rebuilt and record, the third only rebuilt.
* SRAM clock leads at FF are 9 to 40 ps against the 50 ps aimed at.

Known weaknesses:

* The register block has no free `clk` spare flip-flop left and one
  `reg_clk` one; NAND2 and NOR2 are down to 9 and 6.
* No mutant of the sign-off tool lands on the ECO 2 logic; the bench run
  `peak_clear` and hand-made faults cover it. One release 4.0 mutant survives
  in the return buffer's write select (`make formal-retbuf` proves no
  delivery reads the words it corrupts).
* `PEAK_ENTRIES` never reads above 2 in one block at any depth.
* SRAM timing rests on a typical-only abstract. drc ran on 87 of the die's 435
  windows, as sign-off draws them.
* ECO 2 re-makes M5 and V4: the router took two nets up to M5. Holding the
  ECO's global routes to M2 to M4 did not keep them, and a detailed router
  held there stopped (DRT-0415); the scratch session with held wires was not
  tried (`runs/eco2-third-build.rst`).
* The tree stage's comment on gated branches still describes the tool's tree
  builder.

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
`lock`, `design`, `bench`, `coverage` and `mutants` checks on the RTL, and the flow through placement with its own checks and
`signoff run --early`.

`make signoff` builds the block from the RTL (`make final`), its hand-off,
own checks and sign-off. `NUM_THREADS`
(8), `RETURN_DEPTH` (3) and `FLOORPLAN` (B) can be set on the command line;
stages rerun when their inputs' content or the thread count changes. Run one
make at a time in a build folder, and never a second thread count in it.

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbenches, reference model, cases and own-check benches (ECO 2 in) |
| `constraints/`, `flow/` | SDC by mode; technology, synthesis, stage, hand-off and check scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/`, `views/`, `runs/` | specification and notes; committed hand-off views; runs and records |
