Seventh whole sign-off run
==========================

The run takes the two misses of run signoff-sixth at their causes:

* port-register skew: the tree stage adds a delay buffer only to a branch at
  least 12 ps early, takes the delay buffer off a branch that is more than
  12 ps late once the SRAM gates hang on the tree, and moves a port register
  still over 15 ps from the mean to the nearest leaf behind the same gate
  whose registers lie near the mean (commit e4d11e5);
* hold at FF: the ECO routes in place (the stub case of DRT-1231 covered,
  commit e7fe150) and runs a second round that repairs on the first round's
  extraction (commits 5d06fd4 and f84f837).

Synthesis, floorplan, power grid and placement were taken unchanged from run
signoff-sixth, their stamps matching. The tree stage, global route and
detailed route ran at 8 threads in a clone at commit e7fe150, whose files for
those stages equal commit f84f837's. The clone took commits 5d06fd4 and
f84f837 (ECO files only) before the ECO began, and make was stopped and
started again as the ECO's first script began, so that it read the two-round
recipe; nothing else was rerun. Stage inputs therefore equal commit f84f837.
The own checks, the target check, ``make sram-clocks`` and ``signoff run
--record`` then ran in that clone, with ``signoff/pending`` emptied, since
both of its rows were expected to pass. No hand-off was made from this run.

Verdict
-------

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _75816_/B 0.351 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _75816_/B 0.351 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL smem (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both misses of run signoff-sixth are closed: hold at FF is +8.8 ps (-6.6 ps
before), and port-register skew is 39.0 ps at SS on ``pe_rvalid[4]_reg``
(54.7 ps before; 45.5 ps allowed), 36.6 ps at TT and 35.0 ps at FF. Clock
slew at TT is 42.3 ps on ``g_bank[4].u_bank.u_sram.wdata[52]_reg/CLK``.

A new miss: data slew at SS, 351 ps against 320 ps on one pin. The net is
the output of the scan flop ``g_input_lane[4].wdata_q[55]_reg`` (SDFHx1,
QN), seeded under its pin in the bottom rows, to an AO21 42 um west: 24.4 fF
of wire. The ECO's own extraction showed it at 379 ps in both rounds, with
four more pins between 331 and 337 ps on this net and on one NAND2x1 output.
The ECO's slew repair found them (``Found 5 slew violations`` in round 2) but
changed nothing: it times the nets that it looks at from their global routes,
where they read within the limit. Commit cb78df9 takes the drivers of nets
that miss the limit on the extraction one drive strength up before the
repairs (here SDFHx1 to SDFHx2 and NAND2x1 to NAND2x2); run signoff-eighth is
its first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-sixth
     - Run signoff-seventh
   * - Setup WNS, func SS / TT / FF
     - +19.4 / +120.3 / +177.4 ps
     - +3.7 / +109.3 / +164.8 ps
   * - Hold WNS, func SS / TT / FF
     - +16.8 / +1.4 / -6.6 ps
     - +21.4 / +13.9 / +8.8 ps
   * - Setup WNS, shift SS
     - +427.5 ps
     - +423.7 ps
   * - Data slew at SS
     - met
     - 351 ps on 1 pin (320 allowed)
   * - Clock slew at TT
     - 27.8 ps
     - 42.3 ps
   * - Port-register skew, SS / TT / FF
     - 54.7 / 48.2 / not recorded ps
     - 39.0 / 36.6 / 35.0 ps
   * - Clock latency and skew (SS)
     - 391 ps, 144 ps
     - 388 ps, 117 ps
   * - Mean register arrival, clk, SS / FF
     - 391.5 / 243.2 ps
     - 388.0 / 241.9 ps
   * - Placed cells, cell area, utilization
     - 63,300, 9,409 um2, 52.0%
     - 63,286, 9,411 um2, 52.0%
   * - Wire length
     - 852,943 um
     - 866,013 um
   * - Power, static IR drop
     - 110.4 mW, 1.28%
     - 110.6 mW, 1.30%
   * - SLVT share (own check)
     - 3.97%
     - 4.06%
   * - Hold buffers
     - 7,176
     - 7,185
   * - Leaf drift, tree stage to final database (spread)
     - 84.8 ps
     - 61.0 ps

The worst setup path at SS runs from the input ``seq_mode[1]`` to the enable
of ``g_input_lane[0].u_gate.u_icg`` (+3.7 ps), and the worst hold path at FF
is ``u_forward.g_link1[5].payload_q[109]_reg/QN`` to
``u_forward.g_link2[2].payload_q[109]_reg/D``.

Own checks on this run's netlist and GDS: scan flush 17 passed, four-state run
7 passed, Vt mix 1 passed (4.06% SLVT), GDS layers 8 passed. Target check on
its placement: 59 passed; on the pin file with two pins swapped: 58 passed
and 3 failed, as it must.

SRAM clock lead (``make sram-clocks``, final database; lead of the SRAM clock
pin on the mean register arrival, and the worst slack into and out of each
SRAM, in ps)::

   SRAM                                lead SS  lead FF   setup in    hold in  setup out
   g_bank[0].u_bank.u_sram.u_macro       100.9     68.4      526.9       35.1      518.2
   g_bank[1].u_bank.u_sram.u_macro       101.7     69.2      546.5       34.3      540.4
   g_bank[2].u_bank.u_sram.u_macro        76.8     58.2      599.8       21.2      459.6
   g_bank[3].u_bank.u_sram.u_macro        75.8     57.4      592.3       26.9      482.5
   g_bank[4].u_bank.u_sram.u_macro        60.2     45.2      494.3       19.5      456.8
   g_bank[5].u_bank.u_sram.u_macro        95.0     63.3      534.9       42.2      509.9
   g_bank[6].u_bank.u_sram.u_macro       106.7     62.2      468.9       33.5      559.3
   g_bank[7].u_bank.u_sram.u_macro       106.2     61.7      509.5       33.9      576.4

At FF, where the SRAM's 50 ps input hold binds, the lead lies between 45.2 and
69.2 ps, and every SRAM input keeps at least 19.5 ps of hold slack; setup
into and out of each SRAM keeps over 450 ps.

Tree and ECO
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-sixth
     - Run signoff-seventh
   * - Delay buffers added ahead of branches, then taken off late branches
     - 433, none
     - 420, 30
   * - Port registers moved to another leaf
     - none
     - 6 (5 left between 15.0 and 16.2 ps, with no nearer leaf)
   * - Port-register skew at the tree stage (estimate)
     - 32.8 ps (``seq_rindexed_reg``)
     - 18.0 ps (``pe_rvalid[3]_reg``)
   * - Mean register arrival at the tree stage, SS / FF
     - 404.1 / 249.5 ps
     - 400.8 / 247.8 ps
   * - Hold buffers, tree stage / global route
     - 5,641 / 6,896
     - 5,881 / 6,858
   * - Leaf drift at global route, spread
     - 106.2 ps
     - 87.8 ps
   * - Setup, hold after the detailed route (SS, FF, flow extraction)
     - -13.1, -9.1 ps
     - -0.7, -0.9 ps
   * - ECO round 1: new or resized cells, hold buffers, nets routed again
     - 301, 280, 614 (full route after DRT-1231)
     - 315, 299, 628 (in place, 0 violations)
   * - ECO round 1 extraction: setup, hold
     - +0.1, -6.4 ps
     - +10.8, +9.1 ps
   * - ECO round 2: new or resized cells, hold buffers, nets routed again
     - not run
     - 28, 28, 56 (in place, 0 violations)
   * - ECO round 2 extraction: setup, hold
     - not run
     - +10.4, +9.7 ps

Both ECO rounds routed in place. Round 1 extended 40 split ends on 34 nets
and left none uncovered. Each round took about half an hour, most of it in
the router's first iterations, which visit every tile.

ECO trials on run signoff-sixth
-------------------------------

Three trials reran the ECO on run signoff-sixth's databases at 6 to 8
threads in scratch folders, with the scripts of the commits named.

Routing in place (commit e7fe150). On the ECO input of run signoff-sixth
(301 new or resized cells, 614 nets without wires), the split-end mending
now also counts the net's pin shapes on the layer as covered metal, as long
as a collinear piece of the net meets the end. It extended 45 ends on 37 nets
(10 on 6 before) and left none that would need new metal. Routing in place
then finished::

   Split wire ends extended: 45 on 37 nets; nets routed again for uncovered ends: 0; wires not read: 0
   [INFO DRT-0199]   Number of violations = 2588.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 1071.   (iteration 1)
   [INFO DRT-0199]   Number of violations = 1034.   (iteration 2)
   [INFO DRT-0199]   Number of violations = 13.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 4)
   ECO route: incremental, nets routed again: 614
   worst slack max 1.88
   worst slack min -6.41

Hold on the extraction was -6.41 ps, the same as after run signoff-sixth's
full route, so the full route had not caused the miss. On the worst path
(``g_input_lane[4].wdata_q[62]_reg/QN`` to
``u_retbuf.entry_data[2618]_reg/SI``, FF, routed parasitics) the launching
flop's output net carried 25.0 fF at 136 ps slew before the ECO, and the path
had +36.8 ps. The ECO's slew repair moved the far load behind a new buffer;
the output then drove 1.8 fF, the flop's delay fell from 57.9 to 30.1 ps, and
the link reached -6.4 ps. On the ECO's own estimates for the changed nets the
link stood at +10 ps or more: a repeated hold pass after the last slew repair
found nothing to do. The error lies in the global-route estimate of the
changed net, which a repair on estimates cannot see.

Second round (commits 5d06fd4, f84f837). The ECO now runs twice; the second
round reads the first round's routed database and its extraction. Its first
version repaired slew once more after its hold buffers, and that stopped with
RSZ-0074 (no global route to all pins of ``net205``, a net that the first
round had added); the second round now skips that repair. On the routed
result above::

   ECO round 2 from 8_eco_1
   Before the ECO: setup 1.9 ps, hold -6.4 ps, 2 failing endpoints, 0 slew and capacitance violations
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   After repair, on estimates for changed nets: setup 5.1 ps, hold 10.1 ps
   New or resized cells: 16, fill kept: 105447 of 105467
   Nets to route again: 34
   [INFO DRT-0199]   Number of violations = 523.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 4)
   ECO route: incremental, nets routed again: 34
   worst slack max 4.35
   worst slack min 9.35

Routing in place still visits every tile in its first iterations, so the
second round's route took about 25 minutes for 34 nets.
