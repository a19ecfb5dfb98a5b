Run signoff-eighteenth: release 6.0 built from an empty folder
==============================================================

Release 6.0 signed off by the rule: one ``make signoff`` from a clean clone
and an empty build folder, then SIGNOFF PASS under ``--release`` for both
configurations on that build, with the hand-off views written from it. The
RTL, constraints and flow are those of run signoff-seventeenth's second
pass (commit 7442c4c); the only change since is the two-block bench, which now
builds its blocks at ``RETURN_DEPTH`` 2.

How it was built
----------------

Commit 5aa6a0e was cloned into a new folder and ``make signoff
NUM_THREADS=8`` was run there with an empty build folder on this machine
(15 cores): no stage came from another folder or commit. It started at
04:21, wrote the final database at 05:29 and ended at 06:31 with exit status
0, after the hand-off and its check, every own check with its fault case,
the placed and final target checks, both plain sign-off runs, the clock
report and the setup classes.

The ECO stage's first round found chain 5's head,
``u_forward.g_link2[4].payload_q[20]_reg``, 60.1 ps after the mean register
arrival at SS by its own estimate, and made
``u_forward.g_link2[0].payload_q[41]_reg`` (7.1 ps from the mean, 3.3 um
away) the head, as in run signoff-seventeenth. Chain 6's head (33.6 ps) had no
flip-flop of its chain within 8 ps and 30 um and stayed; it is within the
limit at sign-off. No port register was moved. The second round found
nothing to do.

The views in ``views/`` were copied from this build's hand-off once it was
written, so both plain runs inside ``make signoff`` passed ``rebuilt``, and
``signoff run --record`` wrote both configurations' rows of
``runs/signoff.csv`` while they ran. The abstract LEF is equal byte for byte
to release 5.0's and run signoff-seventeenth's. The Liberty views differ in
their figures, and the SDCs in the register whose clock pin each port's delay
refers to (a register at the mean clock arrival).

Verdicts
--------

.. code-block:: text

   make signoff NUM_THREADS=8, plain runs inside it
   SIGNOFF PASS smem_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults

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

Goals at 1.2 GHz: 153.66 GB/s (at least 153.6), 106.98 mW (at most 114.9),
8,092.4 um2 (at most 8,876). At 1.1 GHz: 140.81 GB/s, 98.05 mW (at most
105.3). The mutants check caught 30 of 30 and 20 of 20 in control logic (2 and 1
more proved equivalent), as in run signoff-seventeenth.

Before and after
----------------

Run signoff-seventeenth's figures are its ``--release`` runs'.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-seventeenth at 833 ps
     - signoff-eighteenth at 833 ps
     - signoff-seventeenth at 909 ps
     - signoff-eighteenth at 909 ps
   * - Setup, func SS / TT / FF (ps)
     - +33.0 / +127.9 / +171.3
     - +33.1 / +115.5 / +156.2
     - +109.0 / +198.1 / +247.3
     - +109.1 / +191.5 / +232.2
   * - Hold, func SS / TT / FF (ps)
     - +24.6 / +15.0 / +9.6
     - +25.1 / +15.5 / +9.6
     - +24.6 / +15.0 / +9.6
     - +25.1 / +15.5 / +9.6
   * - Setup, shift SS (ps)
     - +175.0
     - +185.2
     - +251.0
     - +261.2
   * - Power on the workload at TT, of which SRAMs, clock network (mW)
     - 107.05, 69.6, 5.80
     - 106.98, 69.6, 5.81
     - 98.12, 63.6, 5.34
     - 98.05, 63.6, 5.34
   * - Static IR drop, worst rail
     - 2.53% (17.7 mV)
     - 2.49% (17.4 mV)
     - 2.32% (16.2 mV)
     - 2.28% (16.0 mV)

Figures that do not depend on the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-seventeenth
     - signoff-eighteenth
   * - Synthesized cells, registers (sign-off's count)
     - 46,436, 11,497
     - 46,436, 11,497
   * - Cell area (um2, limit 8,876), placed cells
     - 8,100.5, 55,175
     - 8,092.4, 55,095
   * - Utilization of the core (sign-off's, SRAMs included)
     - 48.8%
     - 48.7%
   * - Scan chains
     - seven of 1,641 and one of 53, each inverting
     - the same (scan flush)
   * - SLVT share (own check)
     - 1.47% (900 of 61,327 instances)
     - 1.51% (925 of 61,247 instances)
   * - Hold buffers
     - 3,435
     - 3,416
   * - Mean register arrival of ``clk``, SS / TT / FF (ps, sign-off)
     - 287.2 / 222.9 / 188.3
     - 286.8 / 222.6 / 188.0
   * - Port registers from the mean at SS (sign-off)
     - 26.6 ps, none of 2,227 over
     - 25.5 ps, none of 2,227 over
   * - Clock skew (sign-off), clock slew at TT, data slew at SS (ps)
     - 86.6, 41.5, 319.9
     - 85.9, 41.1, 319 (0.319 ns as sign-off prints it)
   * - SRAM clock leads on the mean register arrival at FF (ps, own clock report)
     - -1.0 to 44.3
     - -1.0 (bank 5) to 43.1 (bank 4)
   * - Wire length (um), vias
     - 736,731, 666,653
     - 734,237, 665,159
   * - Spares: groups, cells, area (own target check)
     - 41, 984, 101.4 um2
     - 41, 984, 101.4 um2

The placed databases of the two builds have the same spares and the same
2.05% share at placement; the builds part from the tree stage on.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - On this build
     - Fault case
   * - Hand-off (``make handoff-check``)
     - 92 passed
     - 22 failed
   * - Drop-in pins against release 4.1's table
     - 2,295 of 2,295 pins equal
     - ``pe_valid[0]`` moved: failed
   * - Scan flush through 8 chains
     - 17 passed; every chain inverts
     - 4 failed
   * - Four-state reset, idle inputs unknown
     - 7 passed, ``ID`` reads 534d0302
     - 7 failed
   * - Vt mix
     - 1.51% SLVT
     - failed
   * - GDS layers
     - 8 passed
     - M8 shape and M7 signal pin, 1 failed each
   * - Floorplan, scan and spare targets, placed database
     - 88 items, ``spares/share`` failed and listed
     - swapped pins failed, no spares failed
   * - Same targets, final database
     - 88 items, ``spares/distance`` failed and listed
     - an unlisted item fails
   * - Setup classes, endpoints below 15 ps at SS, TT and FF
     - none at 833 ps or at 909 ps
     - no fault case

``make check`` (model tests, the two-block bench at depth 2, sign-off's
function checks, the flow through placement with its own checks and both
early runs) passed from a clean clone of commit 93636c6 in an empty home, as
CI runs it. The two-block bench's rule run gives 5.00 cycles per vector in
both blocks, and its run without the rule fails on a duplicate take.

Open and not run
----------------

* ``spares/share`` on the placed database: 984 spare cells are 2.05% of
  48,005 instances against about 1% to 2% (1.79% of the final database's
  55,103). Listed in ``signoff/pending``.
* ``spares/distance`` on the final database: 4 cells up to 38.38 um from a
  group against 30 um, three long-wire buffers (``wire10621``,
  ``wire10685``, ``wire10687``) and one hold buffer (``hold10832``), all
  placed by repair after the spares. Listed in ``signoff/pending``.
* SRAM clock leads at FF run from -1.0 ps (bank 5's clock after the mean) to
  43.1 ps; hold into the SRAMs passes at every corner. Not traced.
* Setup slack at TT and FF fell against run signoff-seventeenth, by 12.4
  and 15.1 ps at 833 ps and by 6.6 and 15.1 ps at 909 ps, with SS unchanged;
  not traced.
* No power run on an idle trace was made.
