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

![Routed layout of release 4.0](runs/signoff-fourteenth/final.png)

The block is **signed off** as release 4.0: run signoff-fourteenth (record
`runs/signoff-fourteenth.rst`) ended in SIGNOFF PASS under `signoff run
--release` (30 checks), with `signoff/pending` empty and the hand-off views in
`views/` written from that build. Release 4.0 is a new base on all layers:
ECO 1 of release 3.1 (`PEAK_ENTRIES`, `ID` revision 0x02) is in the RTL, 37
groups of spare cells (896 cells) are placed for a later metal-only change,
and the clock tree is built by the flow, which took the mean register arrival
at SS from 380 to 289 ps (`doc/plan.rst`, Clocks, modes and scan, and Spare
cells; `runs/tree-trials.rst`).

## Targets and results

Figures are sign-off's own extraction and timing, from run signoff-fourteenth
(stage inputs of commit 24ab62d). SRAM paths rest on a typical-only abstract
and are estimates.

| Target | Limit | Result |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 909 ps, setup slack >= 0 | +32.5 ps at SS, +139.4 at TT, +192.6 at FF |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +17.7 ps at SS, +11.8 at TT, +9.3 at FF |
| Scan shift at 100 MHz | setup and hold met | setup +231.7 ps at SS; hold as above |
| Mean register arrival of `clk` at SS (own clock report) | at most 300 ps (aim) | 288.9 ps; 2,763 hold buffers |
| Port registers from the mean arrival | 5% of the period | 28.8 ps at SS, none of 2,211 over 45.5 ps |
| Clock slew at TT; data slew | 60 ps; 320 ps | 39.1 ps; 308.3 ps at SS |
| Linear bandwidth and load latency | 140.8 GB/s; at most 10 cycles | 128 B/cycle, 140.8 GB/s; 9 cycles |
| Indexed rate | at most 5 cycles per vector | 4.00 at depth 3 for one block, 5.00 behind the sequencer rule |
| Size | 45,000 to 55,000 instances | 50,178 cells synthesized, 57,218 placed (896 spares) |
| Power on the workload at TT (goal) | at most 105.3 mW | 98.1 mW, clock network 5.65 mW, SRAMs 63.6 mW |
| Cell area (goal) | at most 8,876 um2 | 8,735.9 um2 |
| SLVT share | at most 25% | 1.51% (own check) |
| Outline, pins, layers | 2:1 at 48%; pins by side and order; M1 to M7 | 289.44 x 144.72 um; target check and GDS layer check pass |
| Static IR drop | 3% per rail | 1.36% |
| DRC, LVS | no error class beyond a stock block's | pass |

Runs are listed in [runs/runs.rst](runs/runs.rst), and each record there keeps
the history of the items it closed.

## Releases

* **4.0** (run signoff-fourteenth): stage inputs of commit 24ab62d; its views
  and sign-off record are committed in 1e4060e, which builds it.
* **3.1** (run signoff-twelfth): ECO 1 on release 3.0's final database. Commit
  87c0b06 builds it (`make signoff` there builds release 3.0 and then ECO 1).
* **3.0** (run signoff-eleventh): `make final` at commit 87c0b06 (stage inputs
  of commit 6ad8938) builds it.
* **2.1** (run signoff-tenth): commit 628919b builds it. **2.0** (run
  signoff-ninth): commit 6c6de7d builds it.

## Open items and known weaknesses

Open items:

* On the final database, 32 cells (west-edge port buffers and the bank-0 SRAM
  gate, placed by the tree stage after the spares) lie up to 38.6 um from a
  spare group, against the 30 um of the plan. The placed design meets it
  (29.5 um). `make signoff` ends on this failing target check.
* Builds differ from the tree stage on. Synthesis to placement is
  byte-identical, but two clean builds give different trees, so only the build
  that wrote `views/` passes the rebuilt check.
* SRAM clock leads at FF are 9 to 40 ps against the 50 ps aimed at; hold
  repair covers the SRAM inputs.

Known weaknesses:

* `PEAK_ENTRIES` never reads above 2 in one block at any depth (interface,
  Peak entries), so it shows two entries in use, not whether a third was
  wanted.
* One mutant survives in the return buffer's write select; a k-induction
  proof (`make formal-retbuf`) shows that no delivery reads the words it
  corrupts.
* ECO 1 maps onto 7 spare groups up to 61.6 um from the register block, by
  count and distance only; no metal-only change has been built on this base.
* SRAM timing rests on a typical-only abstract; SRAM figures are estimates.
  drc ran on 87 of the die's 435 windows, as sign-off draws them.
* The tree stage's comment on gated branches still describes the tool's tree
  builder, which the stage no longer runs.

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
`lock`, `design`, `bench`, `coverage` and `mutants` checks on the RTL and on
the flow through placement with its own checks (spare rules and their fault case included), and `signoff
run --early` on the placed database.

`make signoff` builds the database from the RTL (`make final`, stages
`synth` to `final`), the hand-off, and runs the own checks, sign-off, the own
clock report on sign-off's extraction and the target check on the final
database. Other targets: `handoff`,
`own-checks`, `own-checks-fault`, `sram-clocks`, `power-breakdown`, `model`
and `rate`. `NUM_THREADS` (8), `RETURN_DEPTH` (3) and `FLOORPLAN` (B) can be
set on the command line; stages rerun when the content of their inputs or the
thread count changes. Run one make at a time in a build folder.

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbenches, reference model, cases and own-check benches |
| `constraints/`, `flow/` | SDC by mode; technology, synthesis, stage, hand-off and check scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/`, `views/`, `runs/` | specification and notes; committed hand-off views; runs and records |
