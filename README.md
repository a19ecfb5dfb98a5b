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

![Routed layout after ECO 1](runs/signoff-twelfth/final.png)

The block is **signed off** as release 3.1: run signoff-twelfth (record
`runs/signoff-twelfth.rst`) ended in SIGNOFF PASS under `signoff run
--release` for ECO 1 (its configuration at commit 87c0b06), and release 3.0's own
configuration (`signoff/smem.toml`) passed `--release` on the same build.
ECO 1 adds the register `PEAK_ENTRIES` and revision 0x02 in `ID`
(`doc/interface.rst`, Peak entries) as a change on release 3.0's routed
database: 73 cells added, 26 removed, 2 clock buffers taken back to LVT, none
moved, 217 nets routed again. `signoff/pending` is empty.

Release 4.0, a new base, is under way on main: ECO 1 is now in the RTL, the
model, the bench and the traces (`ID` keeps revision 0x02), and spare cells
and a shorter clock tree are to follow. Until it is signed off, the figures
below are release 3.1's, and main's `make signoff` builds the new base.

## Targets and results

Figures are sign-off's own extraction and timing, from run signoff-twelfth
(ECO 1 on release 3.0's database, commit ae66178). SRAM paths rest on a
typical-only abstract and are estimates.

| Target | Limit | Result |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 909 ps, setup slack >= 0 | +26.7 ps at SS, +137.1 at TT, +190.4 at FF |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +13.8 ps at SS, +13.0 at TT, +9.0 at FF |
| Scan shift at 100 MHz | setup and hold met | setup +302.2 ps at SS; hold as above |
| Port registers from the mean arrival | 5% of the period | 16.8 ps at SS, none of 2,211 over 45.5 ps |
| Clock slew at TT; data slew | 60 ps; 320 ps | 46.3 ps; 316.6 ps at SS |
| Linear bandwidth and load latency | 140.8 GB/s; at most 10 cycles | 128 B/cycle, 140.8 GB/s; 9 cycles |
| Indexed rate | at most 5 cycles per vector | 4.00 at depth 3 for one block, 5.00 behind the sequencer rule |
| Size | 45,000 to 55,000 instances | 50,178 cells synthesized, 56,345 placed |
| Power on the workload at TT (goal) | at most 105.3 mW | 98.2 mW, of which SRAMs 63.6 mW |
| Cell area (goal) | at most 8,876 um2 | 8,618.7 um2, 50.0% of the core |
| SLVT share | at most 25% | 1.62% (own check) |
| Outline, pins, layers | 2:1 at 48%; pins by side and order; M1 to M7 | 289.44 x 144.72 um; target check and GDS layer check pass |
| Static IR drop | 3% per rail | 1.07% |
| DRC, LVS | no error class beyond a stock block's | pass |
| ECO 1 change (goals) | moved 0, removed <= 26, added <= 146, nets <= 294 | 0, 26, 73, 217 |

Runs are listed in [runs/runs.rst](runs/runs.rst), and each record there keeps
the history of the items it closed.

## Releases

* **3.1** (run signoff-twelfth): ECO 1 on release 3.0's final database.
  Commit 87c0b06 builds it: its `make signoff` builds release 3.0 and then
  ECO 1 (`make eco1`), whose `eco/eco1/` holds the patches and the script that
  writes the resynthesized logic onto the database by query, places the new
  cells in free sites, stitches the new scan flip-flops beside a neighbour on
  their leaf and takes the clock network's RVT cells back to LVT. Views in
  `views/` are this database's. A clean build of the release on a new machine (run
  signoff-thirteenth) passed the base configuration, and ECO 1 failed only
  `rebuilt`, whose views are this build's; it found a missing folder rule,
  fixed in commit 4c93ddd.
* **3.0** (run signoff-eleventh): stage inputs of commit 6ad8938, which
  `make final` still rebuilds from the frozen RTL. Power and area recovery
  (98.2 mW, 8,614 um2), hold repair with delay cells, one leaf level under
  each clock gate, and an RVT step after the ECO.
* **2.1** (run signoff-tenth): commit 628919b builds it. **2.0** (run
  signoff-ninth): commit 6c6de7d builds it.

## Open items and known weaknesses

Open items:

* Clock insertion delay: about 380 ps mean register arrival at SS, against a
  cut of a fifth that was aimed at. A trial with the builder's delay buffers
  removed gave 365.7 ps on the tree stage's estimate and was not built.
* Builds differ from the tree stage on. Synthesis to placement is
  byte-identical, but two clean builds give different trees, so only this
  build's views pass the rebuilt check (signoff-thirteenth: 3 of 9). The base configuration therefore no
  longer compares views, and ECO 1's does.

Known weaknesses:

* `PEAK_ENTRIES` never reads above 2 in one block at any depth (interface,
  Peak entries), so it shows two entries in use, not whether a third was
  wanted. Its bit 2 and a third flip-flop are never needed at depth 3.
* One mutant survives in the return buffer's write select; a k-induction
  proof (`make formal-retbuf`) shows that no delivery reads the words it
  corrupts.
* Data slew at SS is 316.6 ps against 320 ps.
* The bench, as locked, reads its traces from `build/smem_eco1/src/tests/cases`,
  where ECO 1's patched copy wrote them; `make` copies `tests/cases` there
  (`bench-cases`) before every run of the bench.
* SRAM timing rests on a typical-only abstract; SRAM figures are estimates.
  drc ran on 87 of the die's 435 windows, as sign-off draws them.
* The ECO's changed registers are named from the RTL change (ABC restructures
  unrelated logic, so netlist comparison cannot find them); equivalence
  checking is what proves that nothing else changed. Its `except` list names
  the removed gates, which come from synthesis and would differ only if the
  start database did.
* The routing step of an ECO costs about 25 minutes, since the router's first
  passes visit every tile.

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
the flow through placement with its own checks, and `signoff
run --early` on the placed database.

`make signoff` builds the database from the RTL (`make final`, stages
`synth` to `final`), the hand-off, and runs the own checks and sign-off. Other
targets: `handoff`,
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
