Eighth whole sign-off run
=========================

The run takes two changes through every stage from the global route on:

* global routing assigns layers by resistance (commit 97a43cb, trial R in
  record tree-trials);
* the ECO takes the drivers of nets that miss the slew limit on the
  extraction one drive strength up before its repairs (commit cb78df9), for
  the data-slew miss of run signoff-seventh.

Synthesis, floorplan, power grid, placement and the tree stage were taken
unchanged from run signoff-seventh, their stamps matching. Global route and
detailed route ran at 8 threads in a clone at commit 97a43cb. The ECO first
started there too; it was stopped in its first round's route once run
signoff-seventh's slew miss was read, the clone took commit cb78df9 (ECO
script only), and make ran the ECO stage afresh and went on to the final
stage. Stage inputs therefore equal commit cb78df9. The own checks, the
target check, ``make sram-clocks`` and ``signoff run --record`` then ran in
that clone, with ``signoff/pending`` empty.

Verdict
-------

::

   FAIL  routing      5 of 6 items passed
         fail opens: 1 of 63786 signal nets open: _09723_ (u_forward.g_link2[3].payload_q[13]_reg/SI on V1 at 186.327 85.743 um does not reach _71232_/A)
   FAIL  lvs          6 of 7 items passed
         fail opens: 1 of 63788 nets open: _09723_ (the same)
   FAIL  parasitics   0 of 3 items passed
         fail SS: 1 of 63757 loaded nets have no or partial parasitics (unrouted or open?): _09723_
         fail TT: (the same)
         fail FF: (the same)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL smem (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that run signoff-seventh missed or held narrowly passes: data
slew at SS is met (worst 287.8 ps, against 351 ps on one pin before), hold at
FF is +8.7 ps, port-register skew is 20.3 ps at SS, 16.5 ps at TT and 14.7 ps
at FF on ``pe_rvalid[3]_reg`` (39.0 ps before; 45.5 ps allowed), and clock
slew at TT is 30.8 ps. Setup at SS is +1.7 ps, on the path from the input
``seq_stride[0]`` to ``stall_q_reg/D``.

The three failing checks share one cause: the scan-link net ``_09723_``
(``u_forward.g_link2[3].payload_q[10]_reg/QN`` to ``payload_q[13]_reg/SI``
and ``_71232_/A``) is open at the SI pin. Its wires in the ECO's first-round
output differ from those of the detailed route, so routing in place routed it
again, and it left out the branch to the SI pin (on the detailed route's
database that branch ran on M2 and M3 at y = 85.6 to 85.7 um). The router
reported 0 violations, and the ECO has no connectivity check of its own, so
the open went on to sign-off. Why the net lost its wires in the first round
was not found: none of its three cells was resized, and the first round's
placed database was overwritten by the second round. A connectivity check on
every net after each ECO route, with the open nets routed again, is the fix;
it was not written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-seventh
     - Run signoff-eighth
   * - Setup WNS, func SS / TT / FF
     - +3.7 / +109.3 / +164.8 ps
     - +1.7 / +110.6 / +164.1 ps
   * - Hold WNS, func SS / TT / FF
     - +21.4 / +13.9 / +8.8 ps
     - +22.3 / +14.8 / +8.7 ps
   * - Setup WNS, shift SS
     - +423.7 ps
     - +426.4 ps
   * - Data slew at SS
     - 351 ps on 1 pin (320 allowed)
     - met (worst 287.8 ps)
   * - Clock slew at TT
     - 42.3 ps
     - 30.8 ps
   * - Port-register skew, SS / TT / FF
     - 39.0 / 36.6 / 35.0 ps
     - 20.3 / 16.5 / 14.7 ps
   * - Clock latency and skew (SS)
     - 388 ps, 117 ps
     - 382 ps, 120 ps
   * - Mean register arrival, clk, SS / FF
     - 388.0 / 241.9 ps
     - 382.2 / 235.4 ps
   * - Placed cells, cell area, utilization
     - 63,286, 9,411 um2, 52.0%
     - 62,595, 9,339 um2, 51.8%
   * - Wire length
     - 866,013 um
     - 846,635 um
   * - Power, static IR drop
     - 110.6 mW, 1.30%
     - 109.8 mW, 1.44%
   * - SLVT share (own check)
     - 4.06%
     - 4.00%
   * - Hold buffers
     - 7,185
     - 6,915
   * - Leaf drift, tree stage to final database (spread)
     - 61.0 ps
     - 34.1 ps

Own checks on this run's netlist and GDS: scan flush 17 passed, four-state run
7 passed, Vt mix 1 passed (4.00% SLVT), GDS layers 8 passed. Target check on
its placement: 59 passed; on the pin file with two pins swapped: 58 passed
and 3 failed, as it must. ``make handoff handoff-check handoff-check-fault``
ran on this database: 18 files, the folder check 56 passed and 0 failed, and
with the planted faults 42 passed and 18 failed, every expected failure seen.
No release was made from it, since the run is not signed off.

SRAM clock lead (``make sram-clocks``, final database; lead of the SRAM clock
pin on the mean register arrival, and the worst slack into and out of each
SRAM, in ps)::

   SRAM                                lead SS  lead FF   setup in    hold in  setup out
   g_bank[0].u_bank.u_sram.u_macro       102.7     69.2      523.6       33.8      521.3
   g_bank[1].u_bank.u_sram.u_macro       103.6     69.9      548.0       35.2      543.7
   g_bank[2].u_bank.u_sram.u_macro        76.4     56.5      599.4       20.0      474.5
   g_bank[3].u_bank.u_sram.u_macro        77.1     57.1      595.3       27.8      504.4
   g_bank[4].u_bank.u_sram.u_macro        51.7     37.6      596.0       16.3      457.9
   g_bank[5].u_bank.u_sram.u_macro        91.9     59.1      533.1       42.4      517.5
   g_bank[6].u_bank.u_sram.u_macro       113.3     68.2      495.9       40.2      576.1
   g_bank[7].u_bank.u_sram.u_macro       113.1     67.8      507.2       40.3      593.5

At FF the lead lies between 37.6 and 69.9 ps, against the 50 ps planned; the
shortest (bank 4) still leaves 16.3 ps of hold slack at the SRAM inputs, and
setup into and out of every SRAM keeps over 450 ps.

Global route and ECO
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-seventh
     - Run signoff-eighth
   * - Leaf drift at global route (spread, mean)
     - 87.8 ps, +16.7 ps
     - 22.7 ps, -0.2 ps
   * - Setup, hold at global route before repair (SS, FF)
     - -27.4, -55.0 ps
     - -2.9, -8.8 ps
   * - Hold buffers added at global route, total after it
     - 977, 6,858
     - 3, 6,555
   * - Global routing time (8 threads)
     - 7 min
     - 11.5 min
   * - Setup, hold after the detailed route (SS, FF, flow extraction)
     - -0.7, -0.9 ps
     - -14.0, -2.0 ps
   * - Slew and capacitance violations after the detailed route
     - 37
     - 11
   * - ECO round 1: drivers sized on the extraction, new or resized cells, hold buffers, nets routed again
     - not in the flow, 315, 299, 628
     - 6, 407, 360, 845 (in place, 0 violations)
   * - ECO round 1 extraction: setup, hold, slew violations
     - +10.8, +9.1 ps, 5
     - +13.8, +9.4 ps, 0
   * - ECO round 2
     - 28 cells, 56 nets
     - nothing to change
   * - Leaf drift, tree stage to final database (spread, mean)
     - 61.0 ps, -9.1 ps
     - 34.1 ps, -17.6 ps

The six drivers taken up a drive strength in the first round were four INVx1
(to INVx2) and the two scan flops ``g_input_lane[4].wdata_q[55]_reg`` and
``wdata_q[62]_reg`` (SDFHx1 to SDFHx2), both seeded under their pins with
outputs running to logic far away. After the first round's route no slew or
capacitance violation was left on the extraction, and every hold path kept
9.4 ps, so the second round changed nothing and routed nothing.

With layers assigned by resistance the global route's estimate now holds the
tree stage's arrivals within 23 ps, and the final database within 34 ps
(from 85 ps in run signoff-sixth). Setup read worse after the detailed route
than at global route (-14.0 against -1.0 ps after repair), which the ECO
repaired.

The open net: a check tried
---------------------------

After the run, ``report_parasitic_annotation -report_unannotated`` on this
run's final database and its extraction listed the open net as the one
partially unannotated driver::

   Found 1 partially unannotated drivers.
    u_forward.g_link2\[3\].payload_q\[10\]_reg/QN
     u_forward.g_link2\[3\].payload_q\[13\]_reg/SI

A version of ``flow/eco_route.tcl`` that ran this check after its extraction,
took the wires off the nets it named and called ``detailed_route`` again in
the same session was tried on this run's ECO output (scratch folder, 8
threads). The check named ``_09723_`` alone, but the second routing call read
3,602,795 violations in its first iteration, so the trial was stopped and the
version was not committed. A second trial routed the net again in a session
of its own, from this run's ECO database with the net's wires taken off (8
threads, 16 minutes, 0 violations in the end). In that trial's extraction the
net reaches all three pins, but the check still reported one partially
unannotated driver, which was not identified. The guides of ``_09723_``
cover the SI pin's routing cell on M2 only, while the other two pins also
have M1 guides; whether that led the first round's router to leave the pin
out was not checked. Neither trial is part of the flow.
