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

![Routed layout](runs/signoff-eleventh/final.png)

The block is **signed off** as release 3.0: run signoff-eleventh (record
`runs/signoff-eleventh.rst`, stage inputs of commit 6ad8938) ended in SIGNOFF
PASS under `signoff run --release`, with 30 checks passed, both modes
at every corner, both goals met, the committed views equal to the ones built,
and `signoff/pending` empty. It is a clean build from an empty build folder at
8 threads. Release 3.0 takes back what closure spent: it draws 98.2 mW on the workload
at TT against 109.9 mW for release 2.1 (goal 105.3 mW), with 8,614 um2 of
cells against 9,343 um2 (goal 8,876 um2). The logic's share fell from 46.3 to
34.6 mW, most of it in the clock tree, and hold buffers fell from 6,987 to
2,949.

Setup at SS keeps +26.4 ps and hold at least +6.3 ps (SS) at every corner,
against the 15 ps and 5 ps aimed at. The insertion delay was not cut: the
mean register arrival at SS is about 382 ps, as in release 2.1 (Status,
Open). Builds still differ from the tree stage on, so only the release build
passes sign-off's rebuilt check (Known weaknesses).

## Targets and results

Figures from sign-off are its own extraction and timing; SRAM paths rest on a
typical-only abstract and are estimates.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 909 ps, setup slack >= 0 | +26.4 ps at SS, +136.8 ps at TT, +190.2 ps at FF | run signoff-eleventh |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +6.3 ps SS, +10.0 ps TT, +8.0 ps FF | run signoff-eleventh |
| Scan shift at 100 MHz | setup and hold met | setup +311.1 ps at SS; hold as above | run signoff-eleventh |
| Port registers | within 30 ps of the mean arrival (plan), 5% of the period (sign-off) | 17.4 ps at SS, 11.7 ps at TT, 15.2 ps at FF, none of 2,211 over 45.5 ps | run signoff-eleventh |
| Clock slew at TT | 60 ps | 46.3 ps | run signoff-eleventh |
| Data slew | 320 ps | 316.6 ps at SS, met at every corner | run signoff-eleventh |
| Linear bandwidth | 128 B/cycle, 140.8 GB/s | 128 B/cycle, 140.8 GB/s | bench `workload`, run signoff-eleventh |
| Linear load latency | at most 10 cycles | 9 cycles | bench `workload`, run signoff-eleventh |
| Indexed rate (lane-private bins) | about 5 cycles per vector at depth 2; at most 5 in the locked limits | 4.00 cycles at depth 3 for one block (8.00 / 4.00 / 4.00 / 4.00 at depth 1 to 4); 5.00 behind the sequencer rule for several blocks | bench `workload` (run signoff-eleventh), runs rate-depth1..4, `make check-array` |
| Size | 45,000 to 55,000 instances | 50,157 cells synthesized; 56,298 placed cells after the ECO, with port and hold buffers | runs synth-depth3, signoff-eleventh |
| Power (workload, TT) | at most 105.3 mW (goal) | 98.2 mW, of which SRAMs 63.6 mW (release 2.1: 109.9 mW) | run signoff-eleventh |
| Cell area | at most 8,876 um2 (goal) | 8,613.9 um2, 50.0% of the core (release 2.1: 9,343 um2) | run signoff-eleventh |
| SLVT share | at most 25% | 1.62%; 29,955 cells in RVT | own check, run signoff-eleventh |
| Outline | 2:1, 48% at the start of placement | 289.44 x 144.72 um die (41,887.8 um2), 48.0%, fixed at RTL freeze | run fp-B, sign-off `goals` |
| Pins | PE and sequencer south in array order, register port, clocks and scan west, M5 and below | met by the target check | run signoff-eleventh, CI |
| Layers | M1 to M7, nothing on M8, M9, V7, V8 | nothing above M7 in the GDS, no signal pin above M5 | own check, run signoff-eleventh |
| Static IR drop | 3% per rail, 6 mW added per SRAM | 1.07% (7.5 mV) | run signoff-eleventh |
| DRC, LVS | no error class beyond a stock block's | drc and lvs pass | run signoff-eleventh |
| Hold buffers | about 3,000 aimed at | 2,949 (release 2.1: 6,987) | final stage, run signoff-eleventh |
| Clock tree (clk) | insertion cut by a fifth aimed at; no dummy load | 381 ps mean register arrival at SS (release 2.1: 381 ps), skew 110 ps; no dummy load | run signoff-eleventh |

Runs are listed in [runs/runs.rst](runs/runs.rst) with their records.

## Release 3.0

Release 3.0 is the signed-off hand-off of run signoff-eleventh, built from
commit 6ad8938's stage inputs; commit ddc915f or later rebuilds it until a
stage input changes. `make handoff` collects into `build/smem/handoff` the
GDS, the abstract LEF (M1 to M7 obstructed over the die, cut open at the
signal pins and at the M7 supply straps), early and late Liberty models at SS
and FF with their comparison against the block's own timing at every port,
the netlists with and without supplies, the SPEF, an SDC for each mode
written from the final database, the pin order, and the derived-technology
script with its outputs. The text views (LEF, models, SDC, pin order and the
derived technology's digests) are committed in `views/`, and sign-off's
rebuilt check compares them with each new build. The derived technology
itself is nearly the kit's own files, so only its digests are committed.
`make handoff-check` passed 88 items, `make handoff-check-fault` failed on
every planted fault, and `make handoff-wrapper` shows the chip hold miss at
`seq_stall` that the models see and a single-table model hides (record
signoff-eleventh). Integration is described in `doc/integration.rst`, whose
measured figures come from run signoff-eleventh.

The models bound the block: at every port, both corners and both
transitions, none is optimistic, in setup, hold, earliest and latest output,
output slew at 4 fF and with no load, and clock insertion (setup, hold and
the earliest output carry a guard of 7 ps at SS and 3 ps at FF). The slew
and insertion bounds are new in 3.0; the raw tables of release 2.1 were
optimistic by up to 17.5 ps in output slew and 19.3 ps in insertion at SS.

What changed from release 2.1, all in the flow (record signoff-eleventh):

* Below each register clock gate the tree is one level of BUFx4 leaves (at
  most 24 registers within 25 um) instead of the builder's four-level H-tree
  with leaves of about eight registers; 1,814 buffers made way for 752.
* No dummy loads (1,051 before).
* Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67).
* Every session after the tree reads its parasitics before the
  constraints, so the port budgets count from a register picked with wires.
* After the ECO, 29,955 cells whose paths keep more than 250 ps at SS go to
  RVT, which changes no placement or wire.

Release 2.1 was the hand-off of run signoff-tenth (stage inputs of commit
2727ef8); commit 628919b builds it. Release 2.0 was the hand-off of run
signoff-ninth (stage inputs of commit 39db76f); commit 6c6de7d builds it.
Release 1.0 was the hand-off of run signoff-fifth, not signed off.

## Status

RTL freeze: the RTL is frozen at commit 707eba6, with the outline of run
fp-B (die 289.44 x 144.72 um, 41,888 um2; core 285.12 x 140.40 um; 48% at
the start of placement). Later RTL changes need a reason from a report, a
review or a failing test (`doc/plan.rst`, RTL freeze and fixed outline).

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), review findings
  (`doc/design_review.rst`, eleven cases), protocol models (`doc/models.rst`,
  `make model`), integration notes (`doc/integration.rst`).
* The sequencer rule for several blocks on one sequencer (interface, Several
  blocks on one sequencer): model tests and a two-block RTL bench (`make
  check-array`) in which the rule passes and a sequencer without it fails on a
  duplicate take. Behind the rule the indexed rate is 5 cycles per vector.
* Full RTL at `RETURN_DEPTH` 3, Python reference model, self-checking
  testbench of nine runs. Sign-off's `design`, `bench`, `coverage` (100% lines
  and branches), `mutants` (29 of 30 and 20 of 20), `gatesim`, `equiv`, `rtl`,
  `structure` and `crossings` pass.
* Derived seven-layer technology, synthesis, floorplan B (chosen over A),
  power grid, port registers seeded under their pins, scan replacement and
  eight chains stitched by placement and reordered by leaf clock net after
  the tree, port buffers, clock trees whose long leaves are cut into groups of
  at most 25 um and whose long clock wires are buffered before branch
  balancing, branch delays trimmed and port registers pulled to the mean
  arrival, global routing with layers assigned by resistance, detailed
  routing, an ECO stage of two rounds on the routed database, routed in
  place and checked for open nets after each round, GDS and hand-off views.
* Sign-off: SIGNOFF PASS under `--release` in run signoff-eleventh (stage
  inputs of commit 6ad8938), 30 checks, both modes at every corner,
  both goals met; `signoff/pending` is empty.
* Return-buffer property in the repository: `make formal-retbuf` (a
  k-induction proof, record signoff-tenth) and `make formal-retbuf-fault`.
* Data slew and port buffers, which missed in run signoff-second, pass since
  run signoff-fourth. Hold passed at every corner in runs signoff-fourth and
  signoff-fifth, missed at FF in run signoff-sixth, and passes again in runs
  signoff-seventh (+8.8 ps), signoff-eighth (+8.7 ps), signoff-ninth
  (+9.2 ps), signoff-tenth (+9.0 ps) and signoff-eleventh (+6.3 ps, at
  SS).
* Own checks, each seen to fail on a bad input (`runs/own-checks.rst`): placed
  design against its constraints, macros and supplies; floorplan and scan
  targets; scan flush through every chain; four-state run; Vt mix; GDS layers;
  and the hand-off folder (`runs/signoff-fifth.rst`).

Open: nothing in `signoff/pending`. The known weaknesses below stand, and
so do these items of release 3.0:

* Insertion delay: the mean register arrival at SS is about 382 ps (final
  stage's figure), against a cut of a fifth that was aimed at. Its parts on
  the tree stage's estimate: 108 ps from the west pin to the root through
  four wire buffers, the builder's H-tree over the gates with its own 23
  delay buffers, and the balancing of every branch to the latest. A trial
  with the builder's delay buffers removed and clock wires buffered every
  100 um instead of 60 gave 365.7 ps against 404.2 ps on the same estimate
  and was not taken through a build. Turning the builder's latency
  balancing off (`-no_insertion_delay`) made the latest branch later.
* The Vt step skips clock cells by name, so two repair buffers on clock nets
  went to RVT in the release build, and hold on one scan link fell from
  +10.0 to +6.2 ps on the flow's figure. Skipping every cell on a clock net
  would fix it; that changes the ECO stage and was not taken through a build.

Closed in run signoff-eleventh (record `runs/signoff-eleventh.rst`):

* Power and area goals: 98.2 mW against 105.3 mW and 8,614 um2 against
  8,876 um2 (release 2.1: 109.9 mW, 9,343 um2). The clock network fell from
  14.5 to 5.7 mW, hold buffers from 6,987 to 2,949 and dummy loads from 1,051
  to none.
* Setup margin at SS: +26.4 ps against +7.6 ps. The sessions after the tree
  read their parasitics before the constraints, and the ECO repairs to
  20 ps.
* `runs/signoff.csv` holds this build's figures, written by `signoff run
  --record`.
* The timing models now also bound output slews and clock insertion.

Closed in run signoff-tenth (record `runs/signoff-tenth.rst`): setup at SS
on the sequencer paths. The hold repair put two buffers (55 ps) on the trunk
of `seq_mode[0]`, ahead of the fan-out to the lane clock gates, for registers
behind the same decode whose clocks are late; a clean build on another
machine then missed by 4.3 ps. Hold repair now first buffers only where setup
keeps 60 ps, at the tree stage and at global route, and the ECO repairs setup
to 20 ps (commit 2727ef8). On the tree stage's estimate `seq_mode[0]` to
`stall_q_reg/D` went from +9.6 to +57.6 ps.

Closed in run signoff-ninth (record `runs/signoff-ninth.rst`): the open net
of run signoff-eighth, which failed routing, lvs and parasitics. The ECO now
checks every net's connectivity on each round's extraction
(`report_parasitic_annotation -report_unannotated`, seen to name the open net
on run signoff-eighth's data and none on run signoff-seventh's), and routes
open nets again in sessions of their own, at most three, failing the stage
if any stays open (commit 69ccc00). In run signoff-ninth the first round
opened `_09723_` again, the check named it, one reconnect session routed it,
and sign-off's routing, lvs and parasitics pass. A trial after the run
traced that open to the split-end mending of the net's end at the SI pin
(Known weaknesses). The same commit takes the
clock roots' non-default rule (double spacing, from the tree builder) off
before routing in place: read back, it gave 419 of the router's 423 counted
violations in a trial, and the router rewrote 891 nets that the ECO had not
changed to clear them. With the rule off the first round counted 29% fewer
violations after its first pass and routed in 10 minutes against 22; it was
not what opened `_09723_`.

Closed in run signoff-eighth (record `runs/signoff-eighth.rst`): data slew at
SS, 351 ps on one pin in run signoff-seventh, now met (worst 287.8 ps). The
ECO takes the drivers of nets that miss the limit on the extraction one drive
strength up before its repairs (commit cb78df9).

Closed in run signoff-seventh (record `runs/signoff-seventh.rst`):

* Hold at FF, -6.6 ps in run signoff-sixth, now +8.8 ps. The ECO routes in
  place (commit e7fe150 covers the stub case of DRT-1231) and runs a second
  round that repairs on the first round's extraction (commits 5d06fd4 and
  f84f837). Routed in place, the first round of run signoff-sixth's ECO had
  still left -6.4 ps, where the ECO's estimate of one changed net had put the
  link at +10 ps; the full route had not caused the miss.
* Port-register skew, 54.7 ps in run signoff-sixth, now 39.0 ps at SS against
  45.5 ps. The tree stage adds delay only to branches at least 12 ps early,
  takes it off branches over 12 ps late once the SRAM gates hang on the tree,
  and moves a port register still over 15 ps from the mean to a nearer leaf
  behind the same gate (commit e4d11e5): 18.0 ps on the stage's estimate,
  against 32.8 ps.

Closed in run signoff-sixth: clock slew at TT, 66.8 ps in run signoff-fifth,
27.8 ps then, 42.3 ps in run signoff-seventh and 30.8 ps in run
signoff-eighth. Commits c5604b2 and 4028f86
cut every leaf wider than 30 um at the widest gap between its registers into
groups of at most 25 um, each under a copy of its leaf buffer (record
tree-trials).

Flow change taken through run signoff-eighth: global routing assigns layers by
resistance (commit 97a43cb). Leaf arrivals moved from the tree stage's
estimate by 22.7 ps at global route (87.8 ps in run signoff-seventh) and by
34.1 ps at the final database (61.0 ps), and port-register skew fell from
39.0 to 20.3 ps (record tree-trials, trial R, and record signoff-eighth).

Earlier flow changes, taken through run signoff-sixth (record
`runs/signoff-sixth.rst`):

* Port registers start fixed in the bottom rows under their pins and are freed
  after global placement (commit 03cbd6d). After the detailed route every
  register of a single port lies within 9.6 um of its pin, against 144 inputs
  and 172 outputs beyond 30 um before. Left to the placer are the registers
  fed by several `seq_mode` bits and the two behind `seq_stall` (up to
  193 um away). The seeding leaves some port registers driving logic far
  away: the slew miss of run signoff-seventh was one of them, and the worst
  setup path of runs signoff-eighth and signoff-ninth (+1.7 and +3.0 ps at
  SS, from `seq_stride[0]` to `stall_q_reg/D`) ends at one of the unseeded
  registers.

Known weaknesses:

* One mutant survives: entry 2's write select stuck at 1 in the return buffer
  (the `write_entry` compare in `g_entry[2].hit` of `smem_retbuf`). Entry 2 is
  then also written at stashes meant for entries 0 and 1, but no delivery
  reads those words. The buffer is read only at a delivery, for the lanes that
  the last round did not serve, and each such lane was stashed in the same
  entry by an earlier round of the same vector. Once a vector holds its entry
  the sorter issues a round every cycle until its pending set is empty, the
  stall keeps the next vector out until then, and the slot pipe to R2 never
  stalls, so one vector's rounds reach R2 back to back with no other vector's
  round between them. A core reset clears the slot pipe and the sorter.
  `make formal-retbuf` proves this by k-induction (SymbiYosys, smtbmc with
  Yices, depth 10) on the whole block at `RETURN_DEPTH` 3: the real buffer and
  a copy with the mutant, fed with the same stashes, give the same word at
  every delivery, for all 1,024 bits. The words written into the buffers and
  the register block's gate force are left free, and 14 invariants of the
  sorter and of the round at R2 are proven with it. `make
  formal-retbuf-fault` shows the check failing on a copy whose entry 2 is
  never written. The proof is of the RTL, not of the netlist, and is not
  part of `make check` (record signoff-tenth). The same proof also passed,
  in a scratch run, with entry 0's select stuck at 1 instead, so those
  mutants would survive as well; the mutation run does not plant them.
* The derived technology also removes V9 and the pad layer, which sit on M9.
  With V9 left directly over M7 the detailed router fails.
* SRAM timing rests on the kit's typical-only abstract, so SRAM path figures
  are estimates.
* drc ran on 87 of the die's 435 windows, as sign-off draws them.
* Clock arrivals estimated at the tree stage (clock wires as M5) moved at
  global route by up to 106 ps across leaf nets before global routing
  assigned layers by resistance; in run signoff-eighth they move by 22.7 ps
  there, and by 33.6 ps to the final database in run signoff-ninth. Over the
  SRAM row only M6 runs east to west, shared with the power straps and every
  crossing signal (record tree-trials). `set_routing_alpha -clock_nets` was
  started and stopped unfinished. The tree builder's double-spacing rule
  covers only the 192 root nets of the clock branches, and the ECO takes it
  off before routing in place, so the final database carries none; a rule
  over every clock net was not tried.
* The ECO routes in place, but the router's first pass still visits every
  tile (about 4.5 minutes at 8 threads, after 4 minutes of pin access), and
  each reconnect session costs as much again: the stage took 45 minutes in
  run signoff-ninth. Should routing in place stop with DRT-1231 on a case
  that the split-end mending does not cover, the stage retries with the
  named pins' nets unrouted and then routes the whole design afresh.
* The split-end mending can itself open a net. Repeating the first ECO round
  of run signoff-ninth at 7 threads, the router dropped `_09723_`'s SI branch
  when the mending extended its bare end there (the extended piece then lies
  wholly inside the pin's M2 shape) and left no net open when that one end
  was left bare (record signoff-ninth). A mending that routes such a net
  again instead was not written. In a trial without mending another scan
  link opened in the same way, which the mending does not explain. The
  connectivity check and the reconnect sessions catch such nets; should three
  sessions not connect them, the stage fails.
* The tree stage's database differs between processes with the same inputs.
  Synthesis, floorplan, power grid and placement are byte-identical in every
  build. The two remedies named for this (the timing engine on one thread
  and address-space randomization off), the checkout's path kept out of the
  tools' environment, and every thread count at 1 were each tried on the
  tree stage in two folders: each pair's logs agree up to the hold repair,
  and the databases differ (record signoff-eleventh). None was kept in the
  flow. A rebuild reproduces the views that follow from the placement (the
  pin order); the abstract LEF, the models and the SDCs come from the routed
  database and differ, so only the release build passes sign-off's rebuilt
  check.
* The ECO's second round and the final stage time with both corners loaded,
  so the register that the port budgets count from is picked over both
  corners, while sign-off picks one for each corner. On release 2.1's ECO
  database the flow, reading the extraction first, read +3.8 ps where
  sign-off read +7.6 ps; the flow's figure is the lower one.
* Data slew at SS is 316.6 ps against 320 ps, at a D pin of the forward
  network's stage 2 in release 3.0 (294.3 ps in release 2.1).
* Concurrent make runs in one build folder once took unchanged stamps for
  changed and reran the final stage twice at once; the stamps are now
  written through a file of each make's own. A make with another
  `NUM_THREADS` reruns every stage, since the thread count is in the stamps.
* The timing models bound output slews at 4 fF and with no load only; above
  4 fF the tables keep the output driver's own slope. The guard for a chip
  driver stronger than a BUFx2 (7 ps at SS, 3 ps at FF) was sized on a
  global-route database with estimated parasitics, not measured again on the
  release.
* The ECO estimates the nets it changes from global routes, which can be off
  by 16 ps of hold on one link and by 90 ps of slew on a 42 um net (record
  signoff-seventh). Its second round and the extracted-slew sizing repair on
  extracted values; the hold buffers of the second round are not followed by
  a slew repair (that stopped with RSZ-0074).

## Tools

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, GNU make,
and rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the model tests, the two-block bench of the sequencer rule (`make
check-array`, which must pass with the rule and fail without it), sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through
placement, the own checks of the placed design, and `signoff run --early` on
the placed database.

Stage targets: `make tech`, `synth`, `floorplan`, `pdn`, `place`,
`congestion` (global route before the tree, to judge the floorplan), `cts`,
`groute`, `route`, `eco`, `final` (database, GDS, LEF and timing views). `make
signoff` runs every stage, the own checks and the whole sign-off run. Other
targets: `handoff`, `handoff-check` and `handoff-check-fault` (hand-off
folder and its check), `sram-clocks` (SRAM clock lead and SRAM slack on the
final database), `model` (Murphi models, outside CI), `rate` (indexed rate by
depth), `power-breakdown` (sign-off's power and the cell area by class, from a
sign-off run's folder named by `POWER_RUN`), `own-checks` and `own-checks-fault` (scan flush, four-state run, Vt
mix, GDS layers, and each one's failing input).
`NUM_THREADS` (default 8), `RETURN_DEPTH` (3) and `FLOORPLAN` (B) can be set on
the command line. Stages rerun when the content of their inputs changes, and
when `NUM_THREADS` changes, because placement and routing results depend on it.
Run one make at a time in a build folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, two-block bench of the sequencer rule, SRAM simulation model |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases, rate script, own-check benches, clock-gate models |
| `constraints/` | SDC by mode, and the implementation set |
| `flow/` | technology derivation, synthesis and stage scripts, pin order, own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, review findings, models |
| `runs/` | table of runs and their records |
