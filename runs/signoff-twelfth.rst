Twelfth whole sign-off run: ECO 1 and release 3.1
=================================================

ECO 1 adds the read-only register ``PEAK_ENTRIES`` at 0x28 and takes the
revision byte ``ID[15:8]`` from 0x01 to 0x02 (interface, Peak entries). It is a
late functional change made as an ECO on release 3.0's routed database: the
RTL, bench, cases, model and stage scripts stay as they were, so that ``make``
still rebuilds release 3.0. The RTL, model, bench and four-state bench changes
are patches in ``eco/eco1/``, which make applies to a copy in
``build/smem_eco1/src``.

The start database is the final database of run signoff-eleventh, in the
build folder that release 3.0 was built in from empty (stage inputs of commit
6ad8938, unchanged since). ``make`` reran none of its stages: every stamp
matched. The ECO stages ran in the same folder, and both configurations were
signed off there: ``signoff/smem.toml`` (release 3.0's database) and
``signoff/smem_eco1.toml`` (the ECO database). No build from another empty
folder was made for this release (below, What was not done).

The patch
---------

The patched RTL is synthesized by the release's own synthesis script. ABC
restructures logic far from the change (5,395 register inputs of the two
netlists differ in gate structure), so the changed registers are named from
the RTL change rather than found by comparing gates: the read-data bits that
address 0x28 and the new revision reach (``u_regs.read_hold[0..2]`` and
``[8..9]``). Equivalence checking then proves that nothing else moved.
``eco/eco1/cones.py`` copies the fan-in of those five data inputs and of the
new registers from the patched netlist, back to registers and ports, with
buffers left out. ``eco/eco1/patch.tcl`` writes it onto the database:

* 71 gates and 2 scan flip-flops added (``peak_entries[2]`` is constant at
  ``RETURN_DEPTH`` 3, because the count of busy entries never sets its bit 2,
  and synthesis removes it);
* 26 gates of the old read-data logic lost every load and are removed, all
  with synthesis names;
* the two RVT buffers of the clock network (``max_length8125`` and
  ``wire8093``) go back to LVT. The clock network is traced from the clock
  ports to the register and macro clock pins, so no tree-stage name is used;
* each new cell starts at the mean of the pins it connects to and is
  legalized into free sites with every start cell held in place. The
  farthest landed 1.0 um from its target. 103 fill cells gave way and 217
  new fill cells close the gaps;
* the changed nets get global routes and are routed in place by the
  release's routing script (with every Liberty view read first, since the
  database now holds RVT cells).

New registers, clock and scan
-----------------------------

Each new flip-flop takes the clock net, scan enable and chain position of the
nearest register on an ungated leaf of ``clk``: it takes the net that fed the
next register's SI, and that SI takes its output. Arrivals at SS on the final
database with the final stage's extraction (``make eco1-clock-report``), in ps::

   register                     leaf net          late    early  leaf min  leaf mean  leaf max   scan chain
   u_regs.peak_entries[0]_reg   clknet_split_17  403.8    355.0     402.7      403.2     403.9   after u_regs.stall_count[0]_reg (through its repair buffer), before u_return.g_link1[0].payload_q[122]_reg
   u_regs.peak_entries[1]_reg   clknet_split_17  403.9    355.1     402.7      403.2     403.8   after round_valid_reg, before u_regs.round_count[0]_reg

Late and early are the SS corner's arrivals with the 5% derates. At FF the
late arrivals are 256.0 and 256.2 ps, against 254.9 to 256.2 ps on the leaf.
Chains 3 and 4 grew from 1,780 to 1,781 flip-flops, and the scan
flush passes through all eight.

Change against its goals
------------------------

The goals in ``signoff/smem_eco1.toml`` were set from the patch before the
first sign-off run: 73 cells added and 147 nets to route are the estimates,
and their bounds are twice that.

Sign-off's frozen figures on the ECO database, run signoff-twelfth:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Result
   * - ``cells_added``
     - 73 (71 gates, 2 flip-flops)
     - at most 146
     - 73
   * - ``cells_removed``
     - 26 dead gates
     - at most 26
     - 26
   * - ``cells_resized``
     - 2 (clock buffers back to LVT)
     - none set
     - 2
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 147
     - at most 294
     - 217

The estimate of nets counted one net per new cell, the 64 register outputs
that the new logic reads, the five changed data inputs and four clock and scan
nets. The patch script itself listed 155 nets to route, the extra eight being
inputs of the removed gates. Sign-off counts 217, so 62 more nets have wires
that differ from the start, which the router changed around the new pins.
The [frozen] table keeps ports, placement, pins, pin order and outline, and
all five pass; its ``except`` list names the 26 removed gates.

Routing
-------

The first attempt of the route in place ran without global routes for the
new nets, because the patch script had not opened an incremental global
route. The router finished with no violation, and the connectivity check of
the routing script then found all 73 new nets without parasitics::

   Connectivity: 102 drivers without parasitics, 0 with partial parasitics; open nets: 73 eco1_net_17554 ...

The stage was stopped before its reconnect sessions. The patch script now
wraps its edits in ``global_route -start_incremental`` and
``-end_incremental``, and the second attempt routed 155 nets in place in
about 24 minutes at 8 threads (13.5 minutes of it in detailed routing), from
233 violations after the first pass to none, with no open net. On its
extraction the flow read setup +22.7 ps and hold +10.0 ps with no slew or
capacitance violation, so the repair round changed nothing and the second
route had nothing to do.

Before and after
----------------

Both configurations were run with ``signoff run --release`` on the same build
folder: the base on release 3.0's database (run signoff-twelfth-base) and
ECO 1 on its own (run signoff-twelfth).

In ps unless stated, from sign-off's own extraction and timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff-twelfth-base)
     - ECO 1 (signoff-twelfth)
   * - Setup, func, SS / TT / FF
     - +26.4 / +136.8 / +190.2
     - +26.7 / +137.1 / +190.4
   * - Hold, func, SS / TT / FF
     - +6.3 / +10.0 / +8.0
     - +13.8 / +13.0 / +9.0
   * - Setup, shift, SS
     - +311.1
     - +302.2
   * - Data slew, worst, SS (limit 320)
     - 316.6
     - 316.6
   * - Clock slew, TT (limit 60)
     - 46.3
     - 46.3
   * - Mean register arrival, skew, port skew at SS
     - 380.5, 110.4, 17.4
     - 379.9, 110.4, 16.8
   * - Power on the workload at TT (mW)
     - 98.24
     - 98.25
   * - Clock network, leakage (mW)
     - 5.71, 1.10
     - 5.71, 1.10
   * - Cell area (um2), placed cells
     - 8,613.9, 56,298
     - 8,618.7, 56,345
   * - Wire length (um)
     - 773,244
     - 774,044
   * - Static IR drop, worst rail
     - 1.07%
     - 1.07%

* Hold at SS rose from +6.3 to +13.8 ps. The worst path of release 3.0, a
  scan link into ``u_return.g_link2[1].payload_q[19]_reg/SI``, had its
  capturing clock through one of the two RVT clock buffers, which are LVT
  again. The worst hold paths are now other scan links.
* Shift setup at SS fell from +311.1 to +302.2 ps. The path is the same,
  ``u_regs.address_q`` to ``u_regs.read_hold[13]``, and its start now also
  drives the copied address decode. The worst functional setup path at SS is
  unchanged (``seq_mode[1]`` to the lane-0 input gate).
* The change adds 4.7 um2 of cells and 0.01 mW.

The verdicts, from the two runs' logs::

   SIGNOFF PASS smem_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS smem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base configuration no longer lists [[rebuilt]], since ``views/`` now
holds the ECO database's views, which the ECO configuration compares (9 of 9
equal). ``runs/signoff.csv`` keeps a row set for each configuration: ``smem``
from release 3.0 and ``smem_eco1`` written by ``--record`` on this build. Both
runs' record checks passed, 21 items each.

Function
--------

The bench of the patched copy has ten runs. Every run checks ``ID`` at start,
the traces read ``PEAK_ENTRIES`` wherever they read the counters, and a new
run ``peak`` places register accesses on exact core cycles around pairs of
indexed vectors to check each outcome where events meet, a core reset and a
register reset in mid-traffic, and an access in the first cycle after each
reset. The test change was written from the amended specification alone.

* Against the original RTL every run fails on ``ID``. Of the hand-made faults
  tried on a copy of the patched RTL, a peak not cleared, updating with
  counting off, cleared by the register reset, kept over the core reset,
  updated over a clear, read with the current count, sampled a cycle late or
  cleared a cycle late, and the new enable applied in the write's own cycle,
  each fails at least one run. Two faults change nothing at the ports:
  ``>=`` for ``>`` in the compare, and bit 2 dropped from the read.
* In one block at most two entries are counted at once, at every depth
  (interface, Peak entries), so ``PEAK_ENTRIES`` reads 2 at most. A search of
  300 random streams in the model found no count of 3.
* Sign-off on the patched copy: coverage 100% of 313 lines and 105
  branches; mutants 29 of 30 and 20 of 20, with the one survivor of release
  3.0 (entry 2's write select in ``smem_retbuf``, outside the change); gatesim
  passes every run on both netlists; equiv and rtl prove 12,520 registers'
  next states, clocks and resets and 1,067 outputs.
* The four-state run on the ECO netlist reads ``ID`` as 0x534D0203, and the
  scan flush passes through all eight chains (own checks on the ECO
  database, all passed).

Metal-only version
------------------

The base has no spare cells, so this change needed new base layers. A
metal-only version would have needed spares of these kinds in the register
block's area (the new cells span x 5 to 127 um and y 40 to 60 um, half of them
within 20 um of x 18 um, next to the register port pins on the west edge):

* two scan flip-flops (SDFHx1), with their clock pins on a leaf of ``clk``
  from the tree stage on, since a spare register cannot be hung on the tree
  by metal alone without moving a leaf's balance;
* 71 gates as synthesized: 10 INVx1, 9 NAND2x1, 9 AND4x1, 8 OA21x2, 7
  OA222x2, 5 AOI21x1, 4 AO21x1, 3 each of OR3x1, OAI21x1, OA22x2 and NOR2x1,
  2 OA211x2, and one each of XOR2x2, XNOR2x2, AO32x1, AND5x1 and AND3x1.
  Mapped onto a generic spare set, the same logic is about 50 NAND2 and
  NOR2 equivalents with a dozen inverters, and the 8-bit address decode of
  0x28 could have reused the existing decode of the other addresses.

What was not done
-----------------

* No second build from an empty folder: the ECO starts from release 3.0's
  database, and builds differ from the tree stage on, so the committed views
  follow this build.
* The first ECO sign-off run stopped on its record check, since
  ``runs/signoff.csv`` had no row for the new configuration. A run with
  ``--record`` wrote it, and the release run was made again.
* Nothing of the hand-off was left out. On the ECO views ``make
  eco1-handoff-check`` passed 88 items and its fault case failed 22 as
  required, and the integrator's case shows the chip hold miss at
  ``seq_stall``: at SS the block's own timing reads -57.8 ps, the early and
  late models -63.6 ps, and a single-table model +91.0 ps (release 3.0:
  -50.7, -56.5 and +83.3 ps).
