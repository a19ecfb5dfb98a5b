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

![Routed layout](runs/signoff-first/final.png)

The block is **not signed off**. It has been taken through every stage to a
routed database and GDS, and one whole sign-off run has been made on it
(record `runs/signoff-first.rst`, scripts of commit e95f6e1). That run failed
on setup (4 ps), hold, clock and data slew and port buffers; each miss stands
in `signoff/pending` with its figure. drc and lvs failed there on a wrongly
streamed GDS and passed on the GDS streamed again.

## Targets and results

Figures from sign-off are its own extraction and timing; SRAM paths rest on a
typical-only abstract and are estimates.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 909 ps, setup slack >= 0 | -4.0 ps, 4 endpoints (missed) | run signoff-first |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | -79.7 ps at FF, 2,156 endpoints (missed) | run signoff-first |
| Scan shift at 100 MHz | setup and hold met | setup +362.9 ps; hold as above (missed) | run signoff-first |
| Port registers | within 30 ps of the mean arrival (plan), 5% of the period (sign-off) | 42.8 ps: passes sign-off, misses the plan's 30 ps | run signoff-first |
| Clock slew at TT | 60 ps | 129 ps on 27 pins (missed) | run signoff-first |
| Linear bandwidth | 128 B/cycle, 140.8 GB/s | 128 B/cycle, 140.8 GB/s | bench `workload`, run signoff-first |
| Linear load latency | at most 10 cycles | 9 cycles | bench `workload`, run signoff-first |
| Indexed rate (lane-private bins) | about 5 cycles per vector at depth 2 | 4.00 cycles at depth 3 (8.00 / 4.00 / 4.00 / 4.00 at depth 1 to 4) | bench `workload`, run rate-depth1..4 |
| Size | 45,000 to 55,000 instances | 50,157 cells synthesized; 62,231 placed cells after routing, with 9,500 hold buffers | runs synth-depth3, signoff-first |
| SLVT share | at most 25% | 3.8% | own check, run signoff-first |
| Outline | 2:1, 48% at the start of placement | 289.44 x 144.72 um die, 48.0% | run fp-B |
| Pins | PE and sequencer south in array order, register port, clocks and scan west, M5 and below | met by the target check | run fp-B |
| Layers | M1 to M7, nothing on M8, M9, V7, V8 | nothing above M7 in the GDS, no signal pin above M5 | own check, run signoff-first |
| Static IR drop | 3% per rail, 6 mW added per SRAM | 1.44% (10.1 mV) | run signoff-first |
| DRC, LVS | no error class beyond a stock block's | both pass (drc on 87 of 435 windows) | run signoff-first |
| Power (workload, TT) | | 108.7 mW, of which SRAMs 63.6 mW | run signoff-first |

Runs are listed in [runs/runs.rst](runs/runs.rst) with their records.

## Status

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), review findings
  (`doc/design_review.rst`), protocol models (`doc/models.rst`, `make model`).
* Full RTL at `RETURN_DEPTH` 3, Python reference model, self-checking
  testbench of nine runs. Sign-off's `design`, `bench`, `coverage` (100% lines
  and branches), `mutants` (29 of 30 and 20 of 20), `gatesim`, `equiv`, `rtl`,
  `structure` and `crossings` pass.
* Derived seven-layer technology, synthesis, floorplan B (chosen over A),
  power grid, scan replacement and eight chains stitched by placement, clock
  trees, global and detailed routing (no router violation), GDS and hand-off
  views (`make final`: database, DEF, netlists, SDC, SPEF, LEF, Liberty at SS
  and FF).
* One whole sign-off run in both modes at every corner; `placement`, `macros`,
  `grid`, `routing`, `power`, `ir`, `sdc`, `constrained`, `exceptions`,
  `goals`, `drc` and `lvs` pass.
* Own checks, each seen to fail on a bad input (`runs/own-checks.rst`): placed
  design against its constraints, macros and supplies; floorplan and scan
  targets; scan flush through every chain; four-state run; Vt mix; GDS layers.
  All pass on the final netlist and GDS.

Open (rows in `signoff/pending`):

* Hold, about 2,000 endpoints at FF: scan links between flip-flops on
  different gated clock branches. Chains ordered by clock branch after the
  tree should remove most of them and most of the 9,500 hold buffers.
* Setup, 4 ps on four paths into the sorter's merge count.
* Clock slew from the branch-balancing delay cells, and data slew at the SRAM
  clock gates, which are hung on the tree after it is built.
* Port buffers at the register-port and reset pins.
* The SRAM clock lead comes out at 34 to 115 ps against the planned 50 ps, and
  port registers at 42.8 ps against the plan's 30 ps.
* The ECO stage skips a round with more than 100 failing endpoints, so it has
  not run yet.
* RTL freeze and the fixed outline follow once this pass has landed.

Known weaknesses:

* One mutant survives: entry 2's write select stuck at 1 in the return buffer.
  No port-level test can see it, because one vector at a time writes the return
  buffer and each delivery reads only lanes that its own rounds wrote.
* The derived technology also removes V9 and the pad layer, which sit on M9.
  With V9 left directly over M7 the detailed router fails.
* SRAM timing rests on the kit's typical-only abstract, so SRAM path figures
  are estimates.
* drc ran on 87 of the die's 435 windows, as sign-off draws them.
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
