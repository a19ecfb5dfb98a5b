Tree trials: clock drift from the tree stage to global route
============================================================

The second pass saw clock arrivals move by up to 55 ps between the tree stage
and global route. We measured the move on every leaf net, found the nets that
cause it, and tried two changes to the tree stage. Each trial ran the tree
stage of commit 53e236a, with one change, on the placed database of this
session, then a plain global route (no repair) at 3 threads, and compared the
mean late arrival at SS of the registers on each leaf net (``report_clock_drift``
in ``flow/clock_report.tcl``).

Cause
-----

With the tree of commit 53e236a, global route moved leaf arrivals by -8.0 to
+90.1 ps. The worst leaf net is short (25 um on M1 to M3), so the move comes
from above it. The capture clock path of one of its registers at SS, tree
estimate against global-route estimate::

                      placement estimate          global-route estimate
   delaybuf_8_clk/Y   slew  65.2  time 226.6      slew  58.2  time 234.2
   delaybuf_7_clk/A   slew  66.7  time 232.6      slew 209.7  time 302.0
   clkbuf_leaf_17/Y               time 290.5                  time 373.0

``delaynet_8_clk`` is a net of the tree builder: one BUFx12 drives ten branch
points spread over 100 x 100 um, with 365 um of wire in its global route. The
global router's tree reaches ``delaybuf_7_clk`` through a long detour, although
that buffer sits 26 um from the driver, so its wire delay went from 6 ps to
68 ps. The tree stage balances branches on the placement estimate, so such a
detour moves one branch against the others.

Trials
------

* A: ``-distance_between_buffers 40`` on the tree builder.
* B: ``repair_clock_nets -max_wire_length 60`` after the leaf buffers move and
  before branch balancing, so that balancing sees the buffered nets.

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaf drift at global route (ps)
     - Spread (ps)
     - Mean register arrival, tree stage, SS / FF (ps)
     - Tree-stage hold buffers
   * - 53e236a (run signoff-third)
     - -8.0 to +90.1, mean +26.4
     - 98.2
     - 415.7 / 250.3
     - 5,426
   * - A
     - -6.8 to +88.3, mean +23.6
     - 95.1
     - 421.3 / 254.2
     - 5,580
   * - B (commit cc4b18c, run signoff-fourth)
     - +1.4 to +57.3, mean +18.1
     - 56.0
     - 439.3 / 262.5
     - 5,279

A changed nothing of note. B cut the spread by 42 ps for about 20 ps more
insertion delay, and was taken into the flow.

What is left
------------

After B the worst leaf still moves by 57 ps. On its path the 2-pin net of a
buffer that ``repair_clock_nets`` inserted came out at 25 fF at global route
against 11 fF estimated, so the router took about twice the Steiner length,
and the next stage's delay went from 36 ps to 71 ps. Clock nets are held to
M4 to M7 and the SRAMs block M1 to M4, so a clock net that crosses the SRAM
row has only M6 to run east to west. We did not check whether that caused this
detour. Routing the clock nets ahead of the signal nets, or a clock-only layer
pair, would address detours of this kind. Neither was tried, and the clock
estimate of the tree stage (M5) was left as it was.

Leaf slew and a clock-only layer pair
-------------------------------------

Clock slew at TT was the one check left open by run signoff-fifth. With a
short OpenSTA script kept outside the repository, we timed every leaf net of
that run at TT twice, once on the tree stage's estimate and
once on the final extraction. Of 1,461 leaves, the routed slew exceeded the
estimate by about 5 ps as a rule, and only three leaves reached 45 ps. The two
that failed were outliers: 72.1 ps (estimated 27.9 ps) on a BUFx8 leaf whose
18 registers span 42 um, routed in 98 um of M2 and M3, and 68.5 ps (20.7 ps)
on a lane-0 address-stage leaf whose 8 registers span 58 um, routed in 104 um,
also mostly M2 and M3. Every leaf narrower than 30 um stayed under 32 ps. A
leaf net is not a clock net to the global router (it drives registers), so it
takes the signal layers, and over that length the wire's resistance sets the
slew.

Commit c5604b2 splits each leaf wider than 30 um in the tree stage, before
branch balancing, and gives each group a copy of the leaf buffer on the same
input net. The estimated worst leaf slew at TT fell from 35.0 to 23.7 ps
(trial D). Once routed, one register was still at 58.5 ps at TT:
``receive[7]_reg`` sits 27 um east of its group, across the bank-4 SRAM, and
its leaf wire ran round the macro on M2 and M3 (80 um of wire for 9 registers).
Commit 4028f86 therefore cuts a leaf at the widest gap between its registers,
again and again, until each group spans 25 um at most, so that a group never
reaches across a macro (trial F, on the placement with port registers seeded
under their pins). At trial F's detailed route the worst clock slew at TT on
the stage's own extraction was 28.7 ps, on a 24-register leaf of the sorter.

The split moves the long wires one level up, to nets that the router treats as
clock nets. Those nets, and the branch-balancing delay cells placed at the far
end of them, are where the drift at global route now comes from.

Why clock nets detour
~~~~~~~~~~~~~~~~~~~~~

In trial D the worst leaf moved by +92.9 ps at global route. Its net
``clknet_0_u_forward.g_link2[6].gclk`` alone added 40 ps: the buffer below the
link-2 lane-6 clock gate sits at x = 163 um, and four of its seventeen
branches sit at x = 185 um, on the other side of the bank-4 SRAM (x = 165.5
to 182.2 um, 84 um tall). The SRAMs block M1 to M4, and M5 and M7 run north to
south, so over the SRAM row only M6 runs east to west, and M6 also carries the
power straps and every signal that crosses the row. The router took that net
round the macro. In trial F the largest moves (+40 and +32 ps) are on two
nets of the free tree below the SRAM row, each driving a branch-balancing
delay cell 26 to 55 um from its driver through the crowded south band.

Trial E held the clock nets to M6 and M7 and estimated them as M6 in the tree
stage (the tree of trial D otherwise). Insertion delay fell from 441 to
404 ps at SS, but the spread at global route was still 82.8 ps, global
routing took 13 minutes instead of 3, and slack before repair was no better,
so it was not taken.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaf drift at global route (ps)
     - Spread (ps)
     - Mean register arrival, SS (ps)
     - Hold buffers, tree stage / after global route
     - Setup, hold before repair at global route (ps)
   * - run signoff-fifth
     - none
     - +1.4 to +57.3, mean +18.1
     - 56.0
     - 439.3
     - 5,279 / 6,268
     - -31.9, -27.1
   * - D (c5604b2)
     - leaves split by count
     - +1.4 to +92.9, mean +21.8
     - 91.5
     - 441.1
     - 5,762 / 7,344
     - -67.1, -53.2
   * - E
     - as D, clock nets on M6 and M7, estimated as M6
     - -2.0 to +80.8, mean +14.4
     - 82.8
     - 404.1
     - 5,347 / not finished
     - -70.0, -55.0
   * - F (4028f86)
     - leaves cut at gaps, port registers seeded
     - +2.1 to +108.3, mean +17.4
     - 106.2
     - 404.1
     - 5,641 / 6,896
     - -72.3, -72.6

The spread grew with the split, and hold repair at global route and in the
ECO absorbs it with more buffers. A routing plan that matches the estimate
needs the clock nets routed ahead of the signals, or room kept for them on M6
over the SRAM row. The installed global router's commands (``help
global_route``, ``set_global_routing_*``, ``set_routing_*``) offer neither a
routing order nor a reservation for clock nets. Two of them were not tried:
``set_routing_alpha -clock_nets``, which trades the clock nets' Steiner length
for shorter paths to their sinks, and ``global_route -resistance_aware``. A
non-default rule at double width was not tried either, because the sign-off
deck's width rules for ASAP7 were not checked for it.

Resistance-aware global route
-----------------------------

Trial R took the tree database of run signoff-seventh (commit e4d11e5, the
placement of run signoff-sixth) and ran the global route of ``flow/route.tcl``
with ``-resistance_aware`` added, then the same drift report, at 6 threads in
a scratch folder. The base row is the first report of run signoff-seventh's
own global-route stage, on the same database. A second trial with
``set_routing_alpha -clock_nets 0.9`` was stopped before its global route
ended, to free the machine for the run that takes R in.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaf drift at global route (ps)
     - Spread (ps)
     - Setup, hold before repair at global route (ps)
     - Wire length, overflow
     - Global routing time
   * - run signoff-seventh
     - none
     - +2.1 to +89.9, mean +16.7
     - 87.8
     - -27.4, -55.0
     - 967,936 um, 0
     - 7 min (8 threads)
   * - R
     - ``global_route -resistance_aware``
     - -9.7 to +13.0, mean -0.2
     - 22.7
     - -2.9, -8.8
     - 946,474 um, 0
     - 12 min (6 threads, machine shared)

With layers assigned by resistance, the clock nets' global routes come close
to the tree stage's estimate (clock wires as M5), and the data paths gain as
well. Commit 97a43cb takes the option into the global-route stage; run
signoff-eighth is its first run through every stage. The drift shown is on
global-route estimates; what the detailed route keeps of it is in that
run's record.

Release 4.0: a tree built by the flow
-------------------------------------

Release 3.x read about 380 ps of mean register arrival at SS on the final
extraction. On the tree stage's estimate, with the placement of this base
before spares (ECO 1 in the RTL, 8 threads), the builder's tree gave these
stage times on the latest branch, a return-buffer gate at x = 102 um, late
arrival at SS:

* the port and four wire buffers to the root in the die's middle, 110 ps;
* the builder's tree and three wire buffers that ``repair_clock_nets`` put on
  its long branches, 170 ps, with one delay buffer;
* the gate (40 ps) and its BUFx4 leaf (42 ps).

An ungated register of the same run passed four of the builder's delay
buffers (106 ps) and three of the flow's balancing buffers (63 ps). Branch
means ran from 312 to 414 ps, and balancing to the latest took the mean to
396 ps (mid between early and late, as the port budgets count it).

Each trial below ran the tree stage on that placement at 4 threads, in a
scratch folder, with one change at a time. Figures are on the placement
estimate (clock wires as M5). "Late" figures are late arrivals at SS; "mean"
is ``mean_clock_arrival`` at SS, mid between early and late.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Registers, late (ps)
     - Mean after balancing (ps)
     - Delay buffers, hold buffers
   * - base
     - release 3.x (builder, flow's gate leaves, balanced to the latest)
     - branches 312 to 414
     - 395.6
     - 313 added (33 taken off), 2,337
   * - A
     - own tree: leaves, a trunk of BUFx16f every 70 um, nodes of BUFx12
       splitting by count four ways down to 8 sinks; one gate per gate
     - mean 330, gate to leaf 56 ps on average, up to 400
     - not balanced (a fault in the balancing, below)
     - 
   * - B
     - as A, with a copy of the gate for each four leaves within 20 um, down
       to 24 sinks a node, trunk buffers every 100 um
     - mean 307, 263 to 339
     - 300.2 (75th percentile)
     - 462, 2,481
   * - C
     - as B, with regions halved at their middle (an H-tree by geometry)
       instead of by count
     - mean 316 to 341 (three variants)
     - not balanced
     - 

Design A cut the trunk and the builder's delay buffers, but the gates stayed
where placement put them: an ICG output slews about 3.4 ps for each fF, and a
gate whose leaves spread over 60 um gave 130 ps of slew at their inputs and a
leaf stage of 108 ps. Design B's copies brought the gate stage to 17 to 23 ps
and the leaf to 25 to 33 ps. Design C put its nodes at the middle of regions
that the sinks fill unevenly, which lengthened the wires. B was taken.

Balancing B's branches to the latest one (as release 3.x did) gave 1,232 to
1,701 delay buffers and a mean some 30 ps above balancing to the 75th
percentile; the 50th percentile gave 296.3 ps but 2,793 hold buffers. Three
faults were found and fixed on the way:

* ``repair_clock_nets -max_wire_length 80`` put a buffer into the 100 um
  trunk, 40 ps ahead of every register (mean 340.4 ps). The limit is now 130 um.
* The balancing measured each delay buffer's step after inserting it; a buffer
  that parts a branch's load from the net above can come out near 0 ps, and
  one branch got 40 buffers (1,170 ps). The step is now 12 ps at least and
  three buffers a pass at most.
* The SRAM gates, as sinks of the tree, counted as branches with no register
  and were delayed. They now leave the tree before balancing, and are hung
  after it, never on the trunk or the root.

On OpenSTA's default activity at TT, the clock network of B drew 8.1 mW
against 8.3 mW for the release 3.x tree (estimates; sign-off's figure is in
the release record).
