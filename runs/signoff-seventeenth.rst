Run signoff-seventeenth: release 6.0, return-buffer depth 2 on a new base
=========================================================================

Release 6.0 is a new base on every layer, built from the RTL with
``RETURN_DEPTH`` 2, the planned depth (plan, Size), and closed at 833 ps. The
same database is signed off in both speed grades: ``signoff/smem_1200.toml``
at 833 ps and ``signoff/smem.toml`` at 909 ps. The outline, pins, pin order
and abstract LEF are release 5.0's (the abstract LEF is equal to release
5.0's byte for byte), and in the array, behind the sequencer rule, so is the
cycle behaviour at the ports. ``ID`` reads 0x534D0302.

How it was built
----------------

Three ``make signoff NUM_THREADS=8`` runs were started from clean clones and
empty build folders on this machine:

#. Commit 5277c23 (the depth change alone) reached the hand-off and stopped
   in the drop-in pin check: the floorplan script sized the die from the cell
   area at 48%, so the smaller netlist gave a die of 285.12 x 142.56 um and
   moved every pin (9 of 2,295 pins equal). The script now sets the fixed
   outline (commit c7dccc7).
#. Two starts at the fixed outline were stopped in placement, after the same
   stage inputs had been placed in a separate folder at 4 threads: the
   register block's box now reaches the SRAM row, so one of its two spare
   sites fell on bank 0's keep-out and was dropped (fixed in 4024ccf: such a
   site moves to the nearest row point), and the spare share at placement
   came to 2.05% against about 1% to 2% (listed, 3e32221, below).
#. Commit 3e32221 ran from an empty folder through the final database, the
   hand-off, every own check and both plain sign-off runs. At 833 ps sign-off
   failed ``clocks`` alone (besides ``rebuilt`` and ``record``, which a
   plain run fails before its views and rows are written): chain 5's first
   flip-flop, ``u_forward.g_link2[4].payload_q[20]_reg``, came 50.9 ps after
   the mean register arrival at SS (47.5 at TT, 46.4 at FF) against 41.65 ps.
   Its SI takes ``scan_in[5]``, so it is a port register, and every leaf of
   its clock gate lies 48 to 63 ps late; the reorder after the tree keeps each
   chain's last flip-flop but not its first. The ECO stage now makes the
   nearest flip-flop of the chain within 8 ps of the mean and 30 um the head
   (commit 7442c4c). ``make signoff`` was run again in the same folder at
   7442c4c, where only the ECO stage and what follows it were rebuilt (the
   stamps of synthesis to detailed route were unchanged), and the ECO's first
   round made ``u_forward.g_link2[0].payload_q[41]_reg`` (7.9 ps from the
   mean, 3.3 um away) chain 5's head. Its second round found nothing to do.

No build at 7442c4c was run from an empty folder. ``signoff run --record``
wrote both configurations' rows of ``runs/signoff.csv`` from this build, and
both ``--release`` runs ran with its views committed.

Verdicts
--------

.. code-block:: text

   signoff run signoff/smem_1200.toml --release
   PASS  rebuilt      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS smem_1200: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/smem.toml --release
   PASS  rebuilt      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults

Goals at 1.2 GHz: 153.66 GB/s (at least 153.6), 107.05 mW (at most 114.9),
8,100.5 um2 (at most 8,876). At 1.1 GHz: 140.81 GB/s, 98.12 mW (at most 105.3). The mutants check
caught 30 of 30 and 20 of 20 in control logic (2 and 1 more proved
equivalent); the return-buffer mutant that survived at depth 3 writes an
entry that depth 2 does not have.

Before and after
----------------

Release 5.0 figures are from run signoff-sixteenth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 at 833 ps
     - Release 6.0 at 833 ps
     - Release 5.0 at 909 ps
     - Release 6.0 at 909 ps
   * - Setup, func SS / TT / FF (ps)
     - +32.7 / +129.1 / +178.1
     - +33.0 / +127.9 / +171.3
     - +108.7 / +205.1 / +254.1
     - +109.0 / +198.1 / +247.3
   * - Hold, func SS / TT / FF (ps)
     - +27.4 / +17.9 / +9.7
     - +24.6 / +15.0 / +9.6
     - +27.4 / +17.9 / +9.7
     - +24.6 / +15.0 / +9.6
   * - Setup, shift SS (ps)
     - +203.7
     - +175.0
     - +279.7
     - +251.0
   * - Power on the workload at TT, of which SRAMs, clock network (mW)
     - 107.24, 69.6, 5.86
     - 107.05, 69.6, 5.80
     - 98.29, 63.6, 5.39
     - 98.12, 63.6, 5.34
   * - Static IR drop, worst rail
     - 2.24% (15.6 mV, VSS)
     - 2.53% (17.7 mV, VSS)
     - 2.05% (14.4 mV, VSS)
     - 2.32% (16.2 mV, VSS)

Figures that do not depend on the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0
     - Release 6.0
   * - Synthesized cells (sign-off's count)
     - 50,913
     - 46,436
   * - Cell area (um2, limit 8,876), placed cells
     - 8,777.7, 58,704
     - 8,100.5, 55,175
   * - Utilization of the core (sign-off's, SRAMs included)
     - 50.4%
     - 48.8%
   * - Flip-flops on the scan chains (spares included)
     - 12,574
     - 11,540
   * - Scan chains
     - six of 1,789, one of 1,788, one of 52
     - seven of 1,641 and one of 53, each inverting (scan flush)
   * - SLVT share (own check)
     - 1.55%
     - 1.47% (900 of 61,327 instances)
   * - Hold buffers
     - 3,426
     - 3,435
   * - Mean register arrival of ``clk``, SS / TT / FF (ps, sign-off)
     - 288.7 / 224.0 / 189.3
     - 287.2 / 222.9 / 188.3
   * - Port registers from the mean at SS (sign-off)
     - 31.2 ps, none of 2,227 over
     - 26.6 ps, none of 2,227 over
   * - Clock skew (sign-off), clock slew at TT, data slew at SS (ps)
     - 55.6, 44.2, 311.8
     - 86.6, 41.5, 319.9
   * - Wire length (um), vias
     - 770,525, 721,995
     - 736,731, 666,653
   * - Spares: groups, cells, area
     - 43, 987, 101.9 um2
     - 41, 984, 101.4 um2

Indexed rate
------------

The bench's ``workload`` run at depth 2 gives 4.00 cycles per vector for one
block alone, one round (sign-off's ``bench``). ``make rate`` (record
rate-by-depth, second run) gives one block alone 4.00 and 4.50 cycles per
vector for one-round and two-round streams at depth 2, and the two-block bench
behind the sequencer rule 5.00, as at depths 3 and 4.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - On release 6.0
     - Fault case
   * - Hand-off (``make handoff-check``)
     - 92 passed
     - 22 failed
   * - Drop-in pins against release 4.1's table
     - 5 passed, 2,295 of 2,295 pins equal
     - ``pe_valid[0]`` moved: 2 failed
   * - Scan flush through 8 chains
     - 17 passed; every chain inverts
     - 4 failed
   * - Four-state reset, idle inputs unknown
     - 7 passed, ``ID`` reads 534d0302
     - 7 failed
   * - Vt mix
     - 1.47% SLVT
     - failed
   * - GDS layers
     - 8 passed
     - M8 shape and M7 signal pin, 1 failed each
   * - Floorplan, scan and spare targets, placed database
     - 87 passed, ``spares/share`` failed and listed
     - swapped pins failed, no spares failed
   * - Same targets, final database
     - 87 passed, ``spares/distance`` failed and listed
     - an unlisted item fails

Open and not run
----------------

* ``spares/share`` on the placed database: 984 spare cells are 2.05% of
  48,005 instances against about 1% to 2%. The same spares are 1.78% of the
  final database's 55,183 instances. Listed in ``signoff/pending``.
* ``spares/distance`` on the final database: 7 cells up to 37.04 um from a
  group against 30 um, five long-wire buffers (``wire10632``,
  ``wire10641``, ``wire10660``, ``wire10732``, ``wire10736``) and two hold
  buffers (``hold10897``, ``hold11619``), all placed by repair after the
  spares. Listed in ``signoff/pending`` (release 5.0: 2 cells up to 34.8 um).
* The static IR drop rose from 2.24% to 2.53% at 1.2 GHz with less logic; its
  worst node is again the top-tree clock buffer ``clkbuf_top_2_10`` on VSS.
  The cause was not traced.
* Power fell by 0.2 mW only: the third entry's 1,033 flip-flops sit behind
  clock gates that stay closed when no entry is written, so they cost mainly
  leakage (1.09 mW for the whole block at TT).
* SRAM clock leads at FF are -1.0 to 44.3 ps (release 5.0: 23.3 to 32.2
  ps): bank 5's clock pin arrives 1.0 ps after the mean register arrival, and
  bank 4's 44.3 ps before it (own clock report on sign-off's extraction).
  Hold into the SRAMs passes at every corner.
* Sign-off's clock skew rose from 55.6 to 86.6 ps; port registers and the
  slack checks pass, and the figure was not traced.
* The build at 7442c4c reused the stages before the ECO from the run at
  3e32221 in the same folder; no run of 7442c4c from an empty folder was made.
* The rebuilt check passes only on this build folder.
* No power run on an idle trace was made.
