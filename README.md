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

![Routed layout](runs/signoff-tenth/final.png)

The block is **signed off** as release 2.1: run signoff-tenth (record
`runs/signoff-tenth.rst`, stage inputs of commit 2727ef8) ended in SIGNOFF
PASS under `signoff run --release`, with 30 checks passed, both modes at
every corner, the committed views equal to the ones built, and
`signoff/pending` empty. It is a clean build from an empty build folder at 8
threads, the thread count that the release keeps. A second clean build, side by
side at 6 threads, passed every check but rebuilt: its own views differ from
the committed ones, which are the 8-thread build's, because the builds differ
from the tree stage on. Its worst setup at SS is +9.2 ps on the same path, 1.6
ps from the release's.

Setup at SS keeps +7.6 ps, short of the 15 ps aimed at. The worst path is
`seq_mode[1]` to the lane-0 input clock gate's enable. The flow's own final
report read +24.8 ps on it, because every flow session reads the constraints
before its parasitics, so the port budgets' reference register is picked on
a timing without them, and its arrival with them lies 18 ps before the one
that sign-off picks (408.8 ps). The ECO therefore repaired input paths 18 ps
short of its 20 ps target (Status, Open).

Release 2.0 did not hold on another machine of the same kind (15 cores, an
AMD EPYC processor). A clean `make signoff NUM_THREADS=8` of commit 6c6de7d
there ended in SIGNOFF FAIL: setup at SS missed by 4.3 ps from `seq_mode[0]`
to the enable of the lane-0 input clock gate, behind two hold buffers on the
port's trunk. Release 2.1 keeps hold buffers off such trunks. Its builds are
byte-identical to that machine's up to the placement, and the tree stage
differs between builds on one machine too (Known weaknesses).

## Targets and results

Figures from sign-off are its own extraction and timing; SRAM paths rest on a
typical-only abstract and are estimates.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 909 ps, setup slack >= 0 | +7.6 ps at SS, +112.2 ps at TT, +165.2 ps at FF | run signoff-tenth |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +18.8 ps SS, +13.2 ps TT, +9.0 ps FF | run signoff-tenth |
| Scan shift at 100 MHz | setup and hold met | setup +425.5 ps at SS; hold as above | run signoff-tenth |
| Port registers | within 30 ps of the mean arrival (plan), 5% of the period (sign-off) | 25.2 ps at SS, 20.5 ps at TT, 17.6 ps at FF on `pe_rvalid[3]_reg`, none of 2,211 over 45.5 ps | run signoff-tenth |
| Clock slew at TT | 60 ps | 32.6 ps | run signoff-tenth |
| Data slew | 320 ps | 294.3 ps at SS, met at every corner | run signoff-tenth |
| Linear bandwidth | 128 B/cycle, 140.8 GB/s | 128 B/cycle, 140.8 GB/s | bench `workload`, run signoff-tenth |
| Linear load latency | at most 10 cycles | 9 cycles | bench `workload`, run signoff-tenth |
| Indexed rate (lane-private bins) | about 5 cycles per vector at depth 2; at most 5 in the locked limits | 4.00 cycles at depth 3 for one block (8.00 / 4.00 / 4.00 / 4.00 at depth 1 to 4); 5.00 behind the sequencer rule for several blocks | bench `workload` (run signoff-tenth), runs rate-depth1..4, `make check-array` |
| Size | 45,000 to 55,000 instances | 50,157 cells synthesized; 62,658 placed cells after the ECO, with port and hold buffers | runs synth-depth3, signoff-tenth |
| SLVT share | at most 25% | 4.07% | own check, run signoff-tenth |
| Outline | 2:1, 48% at the start of placement | 289.44 x 144.72 um die (41,887.8 um2), 48.0%, fixed at RTL freeze | run fp-B, sign-off `goals` |
| Pins | PE and sequencer south in array order, register port, clocks and scan west, M5 and below | met by the target check | run signoff-tenth, CI |
| Layers | M1 to M7, nothing on M8, M9, V7, V8 | nothing above M7 in the GDS, no signal pin above M5 | own check, run signoff-tenth |
| Static IR drop | 3% per rail, 6 mW added per SRAM | 1.41% (9.9 mV) | run signoff-tenth |
| DRC, LVS | no error class beyond a stock block's | drc and lvs pass | run signoff-tenth |
| Power (workload, TT) | | 109.9 mW, of which SRAMs 63.6 mW | run signoff-tenth |
| Clock tree (clk) | | 381 ps mean register arrival at SS | run signoff-tenth |

Runs are listed in [runs/runs.rst](runs/runs.rst) with their records.

## Release 2.1

Release 2.1 is the signed-off hand-off of run signoff-tenth, built from
commit 2727ef8's stage inputs; commit 40e98b1 or later rebuilds it until a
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
`make handoff-check` passed 76 items, `make handoff-check-fault` failed on
every planted fault, and `make handoff-wrapper` shows a chip hold miss at
`seq_stall` that the models see and release 2.0's single-table model hid
(record signoff-tenth). Integration is described in `doc/integration.rst`,
whose measured figures come from run signoff-tenth.

The models bound the block: at every port, both corners and both
transitions, none is optimistic (worst 0.0 ps on the latest output; setup,
hold and the earliest output carry a guard of 7 ps at SS and 3 ps at FF).
Release 2.0's kind of model was optimistic by up to 178.2 ps (setup of
`scan_en`) and 146.7 ps (earliest output of `seq_stall`) at SS on the same
extraction.

The derived KLayout technology names its LEF without a folder, so the stage
stamps hold no path of the build folder. The release build, moved with its
checkout to folders of other names, ran `make final` in 8 s with nothing
rerun.

Release 2.0 was the hand-off of run signoff-ninth (stage inputs of commit
39db76f); commit 6c6de7d builds it. Release 1.0 was the hand-off of run
signoff-fifth, not signed off.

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
* Sign-off: SIGNOFF PASS under `--release` in run signoff-tenth (stage
  inputs of commit 2727ef8), 30 checks, both modes at every corner;
  `signoff/pending` is empty.
* Return-buffer property in the repository: `make formal-retbuf` (a
  k-induction proof, record signoff-tenth) and `make formal-retbuf-fault`.
* Data slew and port buffers, which missed in run signoff-second, pass since
  run signoff-fourth. Hold passed at every corner in runs signoff-fourth and
  signoff-fifth, missed at FF in run signoff-sixth, and passes again in runs
  signoff-seventh (+8.8 ps), signoff-eighth (+8.7 ps), signoff-ninth
  (+9.2 ps) and signoff-tenth (+9.0 ps).
* Own checks, each seen to fail on a bad input (`runs/own-checks.rst`): placed
  design against its constraints, macros and supplies; floorplan and scan
  targets; scan flush through every chain; four-state run; Vt mix; GDS layers;
  and the hand-off folder (`runs/signoff-fifth.rst`).

Open: nothing in `signoff/pending`. The known weaknesses below stand, and
so do these items of release 2.1:

* Setup margin at SS: +7.6 ps against the 15 ps aimed at, after one attempt
  (hold buffers off shared trunks and an ECO target of 20 ps). The next is
  found but not taken through a build: the tree, global-route, detailed-route,
  ECO and final sessions read the constraints before their parasitics, so
  the sequencer and PE budgets count from a register picked without them,
  18 ps before sign-off's. Reading the parasitics first, as sign-off does,
  would let the ECO repair those paths to its target.
* The same verdict from every clean build: the tree stage's database differs
  between processes with the same inputs, on one machine and across machines
  (record signoff-tenth). The flow passes the same files, settings and
  thread count, so this is the tool's. With the committed views checked by
rebuilt, only the build that wrote them can pass sign-off: the 6-thread build
of run signoff-tenth failed that check alone.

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
  At commit 6c6de7d a repeat here equalled the first build, while a clone at a
  longer path and the other machine's build differed; at commit 2727ef8 an
  8-thread trial and the 6-thread build equalled each other and the 8-thread
  build did not. The logs part in the hold repair, which found 1,707 or
  1,709 hold misses after an identical setup repair. Synthesis, floorplan,
  power grid and placement were byte-identical everywhere (record
  signoff-tenth). A full timing update ahead of the hold repair was not
  tried.
* Every flow session reads the constraints before its parasitics, so the
  port budgets count from a register picked on a timing without them. In run
  signoff-tenth that register's arrival lay 18 ps before sign-off's choice,
  and the flow read input paths 18 ps better and output paths 18 ps worse
  than sign-off does.
* The timing models' output slew tables and insertion-delay arcs are those of
  `write_timing_model` and are not bounded by the comparison. The guard for
  a chip driver stronger than a BUFx2 (7 ps at SS, 3 ps at FF) was sized on a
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
depth), `own-checks` and `own-checks-fault` (scan flush, four-state run, Vt
mix, GDS layers, and each one's failing input).
`NUM_THREADS` (default 8), `RETURN_DEPTH` (3) and `FLOORPLAN` (B) can be set on
the command line. Stages rerun when the content of their inputs changes, and
when `NUM_THREADS` changes, because placement and routing results depend on it.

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
