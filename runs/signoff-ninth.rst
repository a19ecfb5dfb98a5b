Ninth whole sign-off run (signed off)
=====================================

The run takes one change through the ECO stage and the final stage: the ECO
takes the tree's non-default rule off the clock nets before it routes in
place, checks every net's connectivity on its extraction, and routes open
nets again in sessions of their own (commits 69ccc00 and 39db76f,
``flow/eco_route.tcl`` and the Makefile).

Synthesis, floorplan, power grid, placement, the tree stage, global route and
detailed route were taken unchanged from run signoff-eighth, their stamps
matching (stage inputs of commit cb78df9, which later commits do not change).
The ECO first started in a clone at commit 69ccc00 and was stopped in its
first round's repairs, before any routing, when the clock-rule comment in
``flow/eco_route.tcl`` was corrected; the clone took commit 39db76f (that
comment only) and make ran the ECO stage afresh and went on to the final
stage, at 8 threads. Stage inputs therefore equal commit 39db76f. The own
checks, the target check, ``make sram-clocks``, ``signoff run --record``
and ``make handoff handoff-check handoff-check-fault`` then ran in that
clone, with ``signoff/pending`` empty.

Clean run
---------

``make signoff NUM_THREADS=8`` then ran from a fresh clone at commit b3b5896
(stage inputs equal to commit 39db76f) with an empty build folder: every
stage from synthesis, the own checks, the target check and the whole
``signoff run``, in 2 h 59 min. It ended in SIGNOFF PASS with 29 checks
passed; the record check, which compares 21 figures with
``runs/signoff.csv`` as this run wrote it, passed as well. Its outputs are
byte-identical to this run's: the netlist, every stage's database from the
floorplan to the final one, both timing views and the DEF; the SPEF files
differ only in their ``*DATE`` line. The GDS files differ in bytes (a stream
carries its write time) and were not compared shape by shape. Its ECO opened
``_09723_`` in the first round and its reconnect session routed it, as here.
The sign-off figures in the tables below (slack, slew, port skew, latency
and skew, cells, area, wire length, power and IR drop) are the same in both
runs.

Verdict
-------

::

   PASS  lock, placement, size, structure, design, grid, macros, crossings,
         equiv, parasitics, electrical, bench, coverage, slack, corners, lvs,
         power, routing, ir, gatesim, rtl, drc, mutants, exceptions, clocks,
         constrained, sdc, goals
   SIGNOFF PASS smem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable because the run wrote ``runs/signoff.csv``
(``--record``). Sign-off's notes, unchanged from earlier runs, stand as they
are: SRAM paths are estimates on a typical-only abstract, lvs traces metal and
vias to the cells' pins with no device extraction, drc ran on 87 of the die's
435 windows and does not judge 50,550 markers in 14 rules that stock blocks
break too, and one mutant survives (``u_retbuf.g_entry[2].hit``; README).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-eighth
     - Run signoff-ninth
   * - Verdict
     - FAIL (routing, lvs, parasitics on 1 open net)
     - PASS
   * - Setup WNS, func SS / TT / FF
     - +1.7 / +110.6 / +164.1 ps
     - +3.0 / +110.8 / +163.9 ps
   * - Hold WNS, func SS / TT / FF
     - +22.3 / +14.8 / +8.7 ps
     - +22.2 / +15.0 / +9.2 ps
   * - Setup WNS, shift SS
     - +426.4 ps
     - +426.4 ps
   * - Data slew at SS
     - met (worst 287.8 ps)
     - met
   * - Clock slew at TT
     - 30.8 ps
     - 30.8 ps
   * - Port-register skew (sign-off)
     - 20.3 ps
     - 20.3 ps
   * - Clock latency and skew (SS)
     - 382 ps, 120 ps
     - 382 ps, 121 ps
   * - Placed cells, cell area, utilization
     - 62,595, 9,339 um2, 51.8%
     - 62,595, 9,339 um2, 51.8%
   * - Wire length
     - 846,635 um
     - 846,542 um
   * - Power, static IR drop
     - 109.8 mW, 1.44%
     - 109.8 mW, 1.44% (10.1 mV)
   * - SLVT share (own check)
     - 4.00%
     - 4.00%
   * - Hold buffers
     - 6,915
     - 6,915
   * - Leaf drift, tree stage to final database (spread, mean)
     - 34.1 ps, -17.6 ps
     - 33.6 ps, -17.6 ps

The worst setup path at SS is still the input ``seq_stride[0]`` to
``stall_q_reg/D`` (+3.0 ps), one of the registers left unseeded. At TT and FF
the worst is ``seq_mode[0]`` to ``g_input_lane[7].u_gate.u_icg/ENA``.

Own checks on this run's netlist and GDS: scan flush 17 passed, four-state run
7 passed, Vt mix 1 passed (2,749 of 68,747 instances SLVT, 4.00%), GDS layers
8 passed. Target check on its placement: 59 passed; on the pin file with two
pins swapped: 58 passed and 3 failed, as it must.

SRAM clock lead (``make sram-clocks``, final database; mean register arrival
383.8 ps at SS and 236.3 ps at FF; lead of the SRAM clock pin on it, and the
worst slack into and out of each SRAM, in ps)::

   SRAM                                lead SS  lead FF   setup in    hold in  setup out
   g_bank[0].u_bank.u_sram.u_macro       102.4     69.0      523.9       33.7      521.1
   g_bank[1].u_bank.u_sram.u_macro       103.3     69.7      548.0       35.3      543.5
   g_bank[2].u_bank.u_sram.u_macro        76.1     56.3      599.7       19.9      474.5
   g_bank[3].u_bank.u_sram.u_macro        76.9     56.9      595.5       27.6      504.5
   g_bank[4].u_bank.u_sram.u_macro        51.5     37.4      595.6       16.5      458.2
   g_bank[5].u_bank.u_sram.u_macro        91.7     58.9      533.8       42.0      517.8
   g_bank[6].u_bank.u_sram.u_macro       113.0     68.0      496.2       40.1      575.1
   g_bank[7].u_bank.u_sram.u_macro       112.8     67.6      507.5       40.2      592.5

At FF the lead lies between 37.4 and 69.7 ps, against the 50 ps planned; the
shortest (bank 4) leaves 16.5 ps of hold slack at the SRAM inputs.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-eighth
     - Run signoff-ninth
   * - Round 1: drivers sized on the extraction, new or resized cells, hold buffers, nets routed again
     - 6, 407, 360, 845
     - 6, 407, 360, 845
   * - Round 1: non-default rules taken off, split ends extended
     - none, 41 on 40 nets
     - 192 nets, 41 on 40 nets
   * - Round 1: router's violation count after each pass
     - 3,012, 1,095, 1,025, 20, 1, 1, 0
     - 2,125, 208, 156, 11, 0
   * - Round 1: detailed routing time (8 threads)
     - 22 min 24 s
     - 10 min 4 s
   * - Round 1 extraction: setup, hold, slew violations
     - +13.8, +9.4 ps, 0
     - +12.9, +9.9 ps, 0
   * - Round 1 connectivity check, open nets
     - not in the flow (1 open net found by sign-off)
     - 1: ``_09723_``
   * - Reconnect session 1: nets routed again, violations after each pass, time
     - not in the flow
     - 1, then 8, 0; 9 min 22 s routing, 18.5 min in all
   * - Reconnect session 1 connectivity check, open nets
     - not in the flow
     - 0
   * - Round 2
     - nothing to change
     - nothing to change; its check: 0 open nets
   * - ECO stage, wall time
     - not recorded
     - 45 min

With the rule off, the first round's router counted 29% fewer violations
after its first pass (2,125 against 3,012) and reached none after its fifth
pass, in less than half the time. The first round still opened ``_09723_`` at
its SI pin, with the same wires as in run signoff-eighth's first round (those
of the detailed route less the branch to the SI pin, and the part near
``_71232_`` routed again), so the clock rule was not what opened that net. The connectivity check
named it, one reconnect session routed it to all three pins, and the check
after that session and after round 2 found no open net. Sign-off's routing,
lvs and parasitics checks pass on the result.

Why the router drops that branch: a trial
-----------------------------------------

Before the first round, the split-end mending extended the net's bare end at
the SI pin, and the 9 dbu piece that ends there then lies wholly inside the
pin's M2 shape (the pin of SDFHx1's SI carries an M2 shape). After the run,
the first round was repeated in a scratch folder from this run's detailed
route at 7 threads (the run's other cores were busy): the ECO's repairs gave
the same figures (845 nets to route, setup +14.3 ps and hold +10.0 ps on
estimates), and the route in place ran twice from that placed database.

.. list-table::
   :header-rows: 1

   * - Route in place, 7 threads
     - Split ends extended
     - Violations after each pass
     - Open nets (connectivity check)
   * - as the flow has it
     - 41 on 40 nets
     - 2,125, 208, 156, 11, 0
     - 1: ``_09723_``
   * - ``_09723_``'s end left bare
     - 40 on 39 nets
     - 2,125, 208, 156, 2, 0
     - none

So the mending of that one end is what leads the router to drop the branch,
on this database. In the trial of record signoff-eighth, which had no mending
and kept the clock rule, the open net was another scan link, whose split
piece at its SI pin was 3 dbu long and reached 7 dbu past the pin's M2 shape;
that case is not explained by the mending. A mending that routes such a net
again instead of extending an end into a piece lying wholly inside a pin
shape was not written in this run; the connectivity check and the reconnect
session catch the open net either way.

The open net of run signoff-eighth
----------------------------------

Three readings of run signoff-eighth's databases (scratch folders, 8 threads)
led to the change.

* Wires compared net by net between the detailed route and the first ECO
  round's output: 845 nets were on the ECO's list (369 of them new), and the
  wires of 891 nets outside the list came out different, 218 of them clock
  nets. ``_09723_`` was one of the 891: its pins, cells and places were the
  same in both databases, and only its bare end at the SI pin had been
  extended before routing. In the session trial of record signoff-eighth,
  which routed ``_09723_`` alone again, another scan link, ``_11506_``
  (``g_input_lane[6].wdata_q[16]_reg/QN`` to ``wdata_q[25]_reg/SI``), came out
  open at its SI pin in the same way, some 60 um away from that net.
* The router's own count, read back: the ECO database of run signoff-eighth
  with one net's wires taken off, ``detailed_route -droute_end_iter 1``. After
  the first pass it counted 431 violations and after the second 423, having
  routed nothing but that net. All 423 were Metal Spacing (324 on M2, 99 on
  M1), and 419 of them had a clock net as one of their two sources, mostly
  the root nets of gated branches (``clknet_0_...``) against a rail or a
  neighbour at their pins. These are the 192 nets that the tree builder gives
  a non-default rule of double spacing. The rule is the tree's, not the
  technology's, and sign-off's drc passed on the same wires. To clear those
  counts the router routes again what lies near them, which is why a round
  rewrote nets that had not changed and took over 20 minutes to route.
* The same reading with the rule taken off every net: 8 violations after the
  first pass and none after the second, 9 min 21 s for both passes (the
  session trial with the rule had taken 16 min).

The change:

* before routing in place, the rule is taken off every net that has one; the
  wires stay as routed, and the router then holds them to the technology's
  spacing. The final database therefore carries no non-default rule;
* after each round's extraction, a connectivity check reads
  ``report_parasitic_annotation -report_unannotated`` in full (a line it
  cannot read, or a section whose count does not match its lines, stops the
  stage): a driver with partial parasitics, or a driver with loads and no
  parasitics, marks its net open. The open nets go to ``8_eco_open.txt``;
  make routes them again in a session of their own (``ECO_ROUTE=reconnect``,
  with the same check after it), at most three times, and the stage fails if
  any net is still open.

The check was run on three inputs before the run: run signoff-eighth's ECO
database and extraction (open: ``_09723_``), the session trial's extraction
(open: ``_11506_``), and run signoff-seventh's, whose routing and lvs passed
(open: none). Besides the open nets it reads 1,080 drivers without
parasitics, none with a load: 1,051 dummy loads of the tree (``clkload*/Y``,
no net) and 29 unread input bits of ``reg_wdata``.

Hand-off
--------

``make handoff handoff-check handoff-check-fault`` ran on this run's final
database in the run's clone: 18 files in the folder, the folder check 56
passed and 0 failed, and with the planted faults 42 passed and 18 failed,
every expected failure seen. The Liberty models' setup and hold arcs equal
the block's timing without derates at every sampled port (difference 0.0
ps); the one clock-to-output table is optimistic for a hold check on an
output by up to 143.3 ps at SS and 80.3 ps at FF (``seq_stall``, against the
block's timing with derates). This folder is release 2.0.
