Eleventh whole sign-off run and release 3.0
===========================================

Release 2.1 spent power and area on closure: 109.9 mW on the workload at TT
(63.6 mW of it in the SRAMs) and 9,343 um2 of cells, against the new goals of
105.3 mW and 8,876 um2. This run takes the recovery into a clean build and
releases it as 3.0. The RTL is unchanged, and so are the stages up to the
placement, whose outputs are byte-identical to release 2.1's.

The release build started at 22:09 from a fresh clone of commit 6ad8938 with
an empty build folder (``make final NUM_THREADS=8``). A second clean build of
the same commit, in a clone whose path is 44 characters longer, ran beside it
to show whether the builds now repeat. It was stopped in detailed routing once
its tree stage had been compared, to give the release build the machine.
The release build's make was itself interrupted once, during global route,
and resumed from the tree stage's database; every stage output was written
once, except the final stage (below).

Where release 2.1 spent it
--------------------------

Sign-off's per-instance power at TT on the workload (``make
power-breakdown`` on run signoff-tenth's folder). The registers' clock-pin
share is their internal power in a run of its own in which only the clock
nets toggle, at the workload's rates; the SRAMs are shown whole, because
their model charges the whole access energy to the clock pin. The SRAM rows
exclude the 6 mW per SRAM that sign-off adds (48.0 mW).

Power in mW at TT, area in um2, run signoff-tenth::

   class                     count  internal_mw  switching_mw  leakage_mw  total_mw  area_um2
   -----------------------  ------  -----------  ------------  ----------  --------  --------
   clock tree buffers         1914       7.9888        3.9131      0.0912   11.9931    441.60
   clock delay buffers         390       0.4520        0.2456      0.0003    0.6979     28.43
   dummy loads                1051       0.9197        0.0000      0.0148    0.9346    148.63
   clock gates                  97       0.0957        0.0984      0.0003    0.1944     25.81
   other clock-net buffers      57       0.3526        0.2986      0.0015    0.6528     10.79
   register clock pins       12510       7.5043        0.0000      0.0000    7.5043         -
   clock network              3509      17.3132        4.5558      0.1080   21.9770    655.25
   -----------------------  ------  -----------  ------------  ----------  --------  --------
   register data             12510       4.4723        3.2382      0.0347    7.7453   4559.91
   SRAMs                         8      14.4527        0.1243      1.0312   15.6082  11235.84
   hold buffers               6987       1.0750        0.9120      0.0051    1.9921    509.35
   port buffers               2262       0.3794        0.6849      0.0017    1.0659    164.90
   repair buffers             4425       0.8883        4.8141      0.0121    5.7145    570.46
   combinational logic       32965       2.7315        5.0339      0.0258    7.7912   2883.28
   tap, fill and decap      111101       0.0000        0.0000      0.0000    0.0000         -
   -----------------------  ------  -----------  ------------  ----------  --------  --------
   instances.tsv total      173767      41.3124       19.3632      1.2186   61.8942  20579.00
   SRAM fixed allowance          8            -             -           -   48.0000         -
   report.json power_mw          -            -             -           -  109.8942         -

* The clock tree was 1,914 buffers, all BUFx12 and BUFx8 in SLVT, for 12.0 mW
  and 442 um2. Below each of the 89 register clock gates the builder had
  built an H-tree of four levels over 128 to 137 registers that lie within
  about 30 um, ending in leaves of about eight registers: 1,282 of its leaves
  drove fewer than 12.
* 1,051 dummy loads (149 um2, 0.9 mW) balanced the builder's own levels,
  which the flow balances again by delay at every branch input.
* 6,987 hold buffers (509 um2, 2.0 mW), all BUFx2, the cell the resizer
  chose because the kit's delay cells were barred with every ``*xp*`` cell.

Hold buffers by what they protect, traced from each chain of hold buffers to
its loads on the final database of release 2.1:

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
   * - Input ports, between the pin and its port buffer
     - 1,182
     - 4,070
   * - Input ports, after the port buffer (1,161 to a D, 7 to an SI, 1 to logic)
     - 1,169
     - 1,773
   * - Scan links, a flop's output to the next flop's SI
     - 855
     - 1,104
   * - Register outputs to logic
     - 33
     - 36
   * - Other
     - 2
     - 4

Five in six hold buffers sit on input paths. An input's minimum budget of
0 ps counts from the reference register's early arrival (0.95 of its
latency), and the capturing register's late arrival (1.05 of its own) lies
about a tenth of the insertion delay later: 38 ps at SS, 24 ps at FF, plus
the 8 ps of uncertainty and the register's hold time. Each BUFx2 gives
11 ps at FF. No SRAM pin and no output port needed one.

Changes
-------

All in commit 6ad8938.

* Gated branches (``flow/cts.tcl``). After the builder, the tree below every
  register clock gate is replaced by one level: the gate's registers are cut
  into groups of at most 24 within 25 um, each group hangs on a BUFx4 (SLVT)
  at its centroid, and the gate is sized (ICGx1 to ICGx4) for the number of
  groups. 1,814 builder buffers made way for 752 leaves.
* No dummy loads (``-dont_use_dummy_load``).
* Hold repair may use the kit's delay cells HB1xp67 to HB4xp67 (LVT), and
  only hold repair. The resizer picks by delay per area: HB4xp67 gives
  28.5 ps at FF for 0.102 um2, against 11 ps for 0.073 um2 from a BUFx2.
* The parasitics come before the constraints in every session after the
  tree (global route, detailed route, ECO rounds, final), so the port budgets
  count from a register picked with wires, as sign-off picks it.
* After the ECO, ``flow/vt_recover.tcl`` takes every LVT cell to its RVT twin
  where the worst setup path through it keeps more than 250 ps at SS; clock
  cells and registers keep their Vt. The twins share footprint, pins and
  metal and differ only in the implant, so no cell moves and no wire changes.
  Cells ahead of an endpoint that falls below 20 ps of setup or 10 ps of hold,
  or ahead of a new slew or capacitance violation, are put back.
* Every session after the ECO reads the RVT views, and the GDS takes the RVT
  cells' layouts.

The tree stage, on release 2.1's placement (a trial before the build, and
the release build itself):

.. list-table:: Tree stage and global route, flow estimates (SS late, FF early)
   :header-rows: 1

   * - Figure
     - Release 2.1 build
     - Release 3.0 build
   * - Hold buffers after the tree stage
     - 5,879
     - 2,489
   * - Hold buffers after global route
     - 6,585
     - 2,842
   * - Mean register arrival at SS / FF (ps), tree stage
     - 400.8 / 247.8
     - 404.2 / 244.0
   * - Delay buffers ahead of branches (added, taken off)
     - 420, 30
     - 438, 33
   * - Port registers from the mean, worst (ps), tree stage
     - 18.0
     - 19.4
   * - Worst setup / hold after the tree stage's repair (ps)
     - +18.5 / -3.4
     - +20.7 / +1.4
   * - Worst setup / hold after global route's repair (ps)
     - +16.4 / +5.9
     - +28.5 / +8.4
   * - Leaf clock drift, tree stage to global route (spread over leaves, ps)
     - 22.1 over 1,495 leaves
     - 17.1 over 819 leaves
   * - Design area with SRAMs and taps at global route (um2)
     - 20,728
     - 20,016

Trials that did not go into the build
-------------------------------------

* ``-no_insertion_delay``: the builder then hangs the gates without its own
  latency balancing, and the latest branch came 429.2 ps after the pin
  instead of 425.4 ps, so the flow's balancing added 874 delay buffers
  instead of 438. Not taken.
* ``-delay_buffer_derate 0`` changed nothing: the builder still inserted its
  23 delay buffers, since this OpenROAD stores the option without using it.
* The builder's 23 delay buffers removed after the tree and the long clock
  wires buffered every 100 um instead of 60 (trial F, after the build had
  started): mean register arrival 365.7 ps at SS against 404.2 ps on the same
  estimate, 2,395 hold buffers against 2,489 at the tree stage, port
  registers within 24.2 ps of the mean. It was not taken through a build.

Verdict and figures
-------------------

The release build under ``signoff run --release`` (33 min at 12
threads)::

   PASS  lock, rebuilt, placement, size, design, structure, grid, coverage,
         macros, bench, crossings, parasitics, electrical, equiv, corners,
         slack, lvs, power, gatesim, routing, ir, rtl, mutants, drc,
         exceptions, constrained, clocks, sdc, goals, record
   SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults

The goals check passed both new goals (98.24 mW against 105.3 mW, 8,613.9
um2 against 8,876 um2). The notes are those of earlier runs: SRAM paths are
estimates on a typical-only abstract, lvs traces metal and vias, and drc
does not judge the markers of rules that stock blocks break too (37,602 here,
50,988 in release 2.1).

Before that run, ``signoff run --record --only size,power,routing,slack``
and ``--only placement`` on the same build wrote the moved figures into
``runs/signoff.csv`` (power, cell area, wire length and both slacks), so that
the release run's record check compares against this build.

.. list-table:: Sign-off figures (ps unless stated)
   :header-rows: 1

   * - Figure
     - Release 2.1 (signoff-tenth)
     - Release 3.0 (signoff-eleventh)
   * - Setup, func SS / TT / FF
     - +7.6 / +112.2 / +165.2
     - +26.4 / +136.8 / +190.2
   * - Worst setup path at SS
     - ``seq_mode[1]`` to the lane-0 gate's enable
     - the same
   * - Hold, func SS / TT / FF
     - +18.8 / +13.2 / +9.0
     - +6.3 / +10.0 / +8.0
   * - Worst hold path
     - not recorded here
     - ``slot_r2_valid_reg`` to ``u_return.g_link2[1].payload_q[19]_reg/SI`` at SS
   * - Setup, shift SS
     - +425.5
     - +311.1
   * - Mean register arrival at SS (sign-off)
     - 381.2
     - 380.5
   * - Clock skew (sign-off)
     - 119.7
     - 110.4
   * - Port registers from the mean at SS
     - 25.2
     - 17.4
   * - Clock slew TT, data slew SS
     - 32.6, 294.3
     - 46.3, 316.6
   * - Power (mW), of which clock network cells (sign-off's figure)
     - 109.9, 14.5
     - 98.2, 5.7
   * - Leakage at TT (mW)
     - 1.22
     - 1.10
   * - Cell area (um2), placed cells, utilization
     - 9,343, 62,658, 51.9%
     - 8,614, 56,298, 50.0%
   * - Hold buffers, dummy loads, clock tree buffers
     - 6,987, 1,051, 1,914
     - 2,949, 0, 852
   * - Vt mix (LVT, SLVT, RVT, taps with the LVT)
     - 66,000, 2,802 (4.07%), 0
     - 31,476, 1,011 (1.62%), 29,955
   * - Wire length (um)
     - 849,301
     - 773,244
   * - IR drop
     - 1.41%
     - 1.07%
   * - Leaf clock drift, tree stage to final
     - 38.1
     - 36.8
   * - Build time from an empty folder to the final stage
     - 3 h 27 min, beside a second build
     - 3 h 34 min, with one restart of global route and the final stage written twice

Power and area of release 3.0 by class (``make power-breakdown`` on the
build's record run, which measured the same 98.24 mW)::

   class                     count  internal_mw  switching_mw  leakage_mw  total_mw  area_um2
   -----------------------  ------  -----------  ------------  ----------  --------  --------
   clock tree buffers          852       1.5392        2.2911      0.0148    3.8451     95.18
   clock delay buffers         405       0.4691        0.2405      0.0003    0.7098     29.52
   clock gates                  97       0.1200        0.3181      0.0004    0.4384     28.52
   other clock-net buffers      67       0.3920        0.3237      0.0018    0.7175     12.74
   register clock pins       12510       7.5239        0.0000      0.0000    7.5239         -
   clock network              1421      10.0442        3.1733      0.0172   13.2347    165.96
   -----------------------  ------  -----------  ------------  ----------  --------  --------
   register data             12510       4.4843        3.1469      0.0347    7.6659   4559.90
   SRAMs                         8      14.4527        0.1215      1.0312   15.6054  11235.84
   hold buffers               2949       0.2397        0.2192      0.0002    0.4590    300.97
   port buffers               2262       0.3566        0.5162      0.0004    0.8732    164.90
   repair buffers             4191       0.7115        4.5638      0.0025    5.2778    539.42
   combinational logic       32965       2.2376        4.8754      0.0120    7.1250   2882.79
   tap, fill and decap      113048       0.0000        0.0000      0.0000    0.0000         -
   -----------------------  ------  -----------  ------------  ----------  --------  --------
   instances.tsv total      169354      32.5266       16.6162      1.0982   50.2411  19849.78
   SRAM fixed allowance          8            -             -           -   48.0000         -
   report.json power_mw          -            -             -           -   98.2411         -

The clock network fell from 22.0 to 13.2 mW with the registers' clock pins
(7.5 mW either way), and from 14.5 to 5.7 mW as sign-off counts it; its cells
from 655 to 166 um2. Hold buffers fell from 509 to 301 um2 and from 2.0 to
0.5 mW. The logic's leakage fell from 0.19 to 0.07 mW at TT with the RVT step. The logic's share of the
power (all but the SRAMs and their allowance) went from 46.3 to 34.6 mW.

The ECO read +0.4 ps of setup and +4.2 ps of hold on the detailed route's
extraction, repaired to +19.8 and +9.9 ps in its first round and +22.6 and
+10.0 ps in its second. The Vt step then took 29,955 cells to RVT (29,962,
less 7 put back for slew), with setup unchanged at +22.5 ps. Hold fell from
+10.0 to +6.2 ps on the flow's figure: the step skips clock cells by their
names, so two repair buffers on clock nets (``max_length8125`` and
``wire8093``, BUFx6f) went to RVT, and the first of them delays the capture
clock of a scan link by 3.8 ps (``slot_r2_valid_reg`` to
``u_return.g_link2[1].payload_q[19]_reg/SI``, +6.2 ps at SS). The step's
hold reversal did not catch it, because it puts back only cells in the data
path's fan-in. The fix, skipping every cell on a clock net, is open; it
would change the ECO stage's input and was not taken through a build.

The insertion delay was not cut. The mean register arrival at SS is 382.5 ps
on the final stage's figure (release 2.1: 381 ps), against the fifth that was
aimed at. Its parts, on the tree stage's estimate at SS: 108 ps from the west
pin to the root through four wire buffers, the builder's H-tree over the
gates and its 23 delay buffers (88 ps in front of the ungated registers'
tree alone), and the balancing of every branch to the latest, which is a
gate whose registers lie beyond 60 um of it (a wire buffer follows the gate).
Trial F shows the next step (365.7 ps).

Determinism
-----------

The review of release 2.1 named two remedies for the tree stage's variation
between processes. Each was tried on the tree stage from release 2.1's
placement, in two folders whose paths differ in length:

.. list-table::
   :header-rows: 1

   * - Settings
     - Folder A
     - Folder B
   * - Timing engine on one thread, address-space randomization off
       (``setarch -R``)
     - 276 buffers in the second hold pass
     - 275
   * - As above, with the checkout's path kept out of the environment and the
       scripts' file names relative
     - 275
     - 271
   * - As above, every thread count at 1
     - 5,118 hold violations found, 3,017 buffers
     - 5,116 found, 3,015 buffers

Every pair's logs agree line by line up to the hold repair, and its
databases differ. No remedy took the variation away, so none was kept in
the flow. The two clean builds of this run agree byte for byte through the
placement and differ from the tree stage on:

.. list-table:: First 16 hex digits of each stage output's sha256
   :header-rows: 1

   * - Output
     - Release build
     - Second build
   * - ``1_synth.v``
     - 22873e5f535ceb75
     - the same
   * - ``2_floorplan.odb``
     - eddc6203280deba6
     - the same
   * - ``3_pdn.odb``
     - 4fcf1ae2df909ab0
     - the same
   * - ``4_place.odb``
     - 1a9dbd07ccbb1614
     - the same (and release 2.1's)
   * - ``5_cts.odb``
     - d2acd589c8a5bd1e
     - d483b7c52c2cb23b
   * - ``6_groute.odb``
     - c43f69305fb8cbd6
     - bff43502d5022cf2
   * - ``7_route.odb``
     - e781b0011c1850ca
     - not reached
   * - ``8_eco.odb``, ``9_final.odb``
     - f8b8af0dc24d1949
     - not reached

The two tree stages placed the same 2,489 hold buffers and reported the same
figures, but their legalization moved cells by 11,171.4 and 11,171.5 um.

A rebuild of the release commit therefore reproduces the synthesized
netlist, the floorplan, the power grid and the placement, and the views that
follow from the placement alone (the pin order); the abstract LEF, the
models and the SDCs come from the routed database and differ. Only the
release build passes sign-off's rebuilt check.

What went wrong in the run
--------------------------

* After the final stage, three make runs were started at once in the build
  folder (own checks, views and the power breakdown). Their stamp files
  raced, two of them took unchanged stamps for changed and started the final
  stage twice at once. Both were stopped, the final stage's outputs were
  removed and the stage was run once more alone; its database came out equal
  to the ECO's (f8b8af0dc24d1949), as before. The stamps are now written
  through a file of each make's own (commit ddc915f).
* A make of the own checks with ``NUM_THREADS=2`` took the thread count's
  change for a stage input and rebuilt the floorplan and the power grid
  (equal digests) before it was stopped in placement. The three stamps were
  put back from the second build, whose stamps hold the same inputs and 8
  threads, and ``make final`` then reran nothing.
* The record run's power breakdown first failed, because a run with
  ``--only size,power,routing,slack`` has no cell area; the table above comes
  from the release run's folder.
* The scan flush failed on the first ICGx2 gate, for lack of a model: the
  tree stage now sizes gates from ICGx1 to ICGx4, and models of ICGx2 and
  ICGx3 were added (commit a3937ec). It then passed 17 items, the four-state
  run 7, the Vt mix, the GDS layers and the target check all passed.
* ``make handoff-check`` passed 88 items, ``make handoff-check-fault`` failed
  on every planted fault (22 items), and ``make handoff-wrapper`` gave, at
  SS, -50.7 ps of hold at ``stall_capture/D`` for the block, -56.5 ps for
  the models and +83.3 ps for a single-table model (FF: -65.6, -67.8,
  +5.6 ps).

Not run: a second clean build to the end, the formal property check (the RTL
is unchanged), and a build with trial F's tree.
