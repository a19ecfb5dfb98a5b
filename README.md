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

![Placed layout, floorplan B](runs/floorplan-ab/place_B.png)

The block is **not signed off**. It has been taken through placement, the
clock tree and global routing; detailed routing, the GDS and the whole sign-off
run are the open work.

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 909 ps, setup slack >= 0 | +11.5 ps at global route (estimate, typical-only SRAM view) | run route-first |
| Hold at FF, 8 ps uncertainty | slack >= 0 | -77.8 ps at global route, TNS -48.7 ns, mostly scan links between clock branches | run route-first |
| Port registers | within 30 ps of the mean clock arrival | 19.3 ps worst after the tree | run cts-first |
| Linear bandwidth | 128 B/cycle, 140.8 GB/s | 128 B/cycle, 140.8 GB/s | bench `workload`, commit 3527c49 |
| Linear load latency | at most 10 cycles | 9 cycles | bench `workload`, commit 3527c49 |
| Indexed rate (lane-private bins) | about 5 cycles per vector at depth 2 | 4.00 cycles at depth 3 (8.00 / 4.00 / 4.00 / 4.00 at depth 1 to 4) | bench `workload`, run rate-depth1..4 |
| Size | 45,000 to 55,000 instances | 50,138 cells synthesized; 55,239 placed with taps; 68,274 after the tree with 9,500 hold buffers | runs synth-depth3, fp-B, cts-first |
| SLVT share | at most 25% | 3.8% after the tree | run cts-first |
| Outline | 2:1, 48% at the start of placement | 289.44 x 144.72 um die, 48.0% | run fp-B |
| Pins | PE and sequencer south in array order, register port, clocks and scan west, M5 and below | met by the target check | run fp-B |
| Layers | M1 to M7, nothing on M8, M9, V7, V8 | derived technology stops at M7; no GDS yet | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | no error class beyond a stock block's | not run | |

Runs are listed in [runs/runs.rst](runs/runs.rst) with their records.

## Status

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), review findings
  (`doc/design_review.rst`), protocol models (`doc/models.rst`, `make model`).
* Full RTL at `RETURN_DEPTH` 3, Python reference model, self-checking
  testbench of nine runs. Sign-off's `design`, `bench`, `coverage` (100% lines
  and branches) and `mutants` (29 of 30 and 20 of 20) pass. `gatesim` passes on
  the synthesized netlist and the netlist after the tree.
* Derived seven-layer technology, synthesis, floorplan B (chosen over A),
  power grid, scan replacement and eight chains stitched by placement,
  placement meeting setup at SS, early global route without overflow.
* `signoff run --early` on the placed database passes (lock, placement taps,
  sdc, constrained, exceptions). `size`, `structure`, `crossings`, `placement`,
  `macros` and `grid` pass on the database after the tree.
* Own checks, each seen to fail on a bad input (`runs/own-checks.rst`): placed
  design against its constraints, macros and supplies; floorplan and scan
  targets; scan flush through every chain; four-state run; Vt mix; GDS layers.

Open:

* Hold: about 9,500 hold buffers after the tree and -77.8 ps left at global
  route, mostly scan links that cross gated clock branches. Chains ordered by
  clock branch after the tree should remove most of them.
* The SRAM clock lead comes out at 34 to 115 ps against the planned 50 ps.
* Detailed routing, the ECO round, GDS and hand-off views have not completed.
* The whole sign-off run in both modes, static IR drop, DRC and LVS; the
  pending list follows from that run.
* RTL freeze and the fixed outline.

Known weaknesses:

* One mutant survives: entry 2's write select stuck at 1 in the return buffer.
  No port-level test can see it, because one vector at a time writes the return
  buffer and each delivery reads only lanes that its own rounds wrote.
* The derived technology also removes V9 and the pad layer, which sit on M9.
  With V9 left directly over M7 the detailed router fails.
* SRAM timing rests on the kit's typical-only abstract, so SRAM path figures
  are estimates.
* The port-register skew is measured by sign-off's `clocks` check only; the
  tree stage prints its own figure for information.

## Tools

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, GNU make,
and rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the model tests, sign-off's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the flow through placement, the own checks of the placed
design, and `signoff run --early` on the placed database.

Stage targets: `make tech`, `synth`, `floorplan`, `pdn`, `place`,
`congestion` (global route before the tree, to judge the floorplan), `cts`,
`groute`, `route`, `eco`, `final` (database, GDS and hand-off views). `make
signoff` runs every stage, the own checks and the whole sign-off run. Other
targets: `model` (Murphi models, outside CI), `rate` (indexed rate by depth),
`own-checks` and `own-checks-fault` (scan flush, four-state run, Vt mix, GDS
layers, and each one's failing input).
`NUM_THREADS` (default 8), `RETURN_DEPTH` (3) and `FLOORPLAN` (B) can be set on
the command line. Stages rerun when the content of their inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM simulation model |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases, rate script, own-check benches, clock-gate model |
| `constraints/` | SDC by mode, and the implementation set |
| `flow/` | technology derivation, synthesis and stage scripts, pin order, own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, review findings, models |
| `runs/` | table of runs and their records |
