Thirteenth whole sign-off run: a new machine, make signoff from empty
=====================================================================

A clean clone of commit 6833f5a (release 3.1) was built on a new machine
with an empty build folder by ``make final NUM_THREADS=8`` and then ``make
signoff NUM_THREADS=8``. This is the first build of ECO 1 on a start database
other than release 3.0's own. The committed views stay those of run
signoff-twelfth; nothing of this build was released.

What went wrong
---------------

``make signoff`` passed the base configuration and then stopped at the first
rule of ECO 1: Yosys could not write ``build/smem_eco1/start.json``, because
the folder did not exist yet. In run signoff-twelfth the folder had been made
by ``make eco1-source`` before, and CI makes only the patched copy, so
neither had met it. The rule now makes its folder (``eco/eco1/eco1.mk``),
and ``make signoff-eco1`` then ran to the end in the same folder.

Stage digests
-------------

Synthesis, floorplan, power grid and placement equal release 3.0's digests
(``1_synth.v`` 22873e5f535ceb75 to ``4_place.odb`` 1a9dbd07ccbb1614); the tree
stage and every later stage differ (``5_cts.odb`` bb57f1c6866274fc,
``9_final.odb`` c122016002bb26d3), as in every earlier pair of builds.

Verdicts
--------

From the two runs' logs (``make signoff`` runs both without ``--release``)::

   SIGNOFF PASS smem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL smem_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

``rebuilt`` passed 3 of 9: the LEF, the pin order and the technology digests
equal the committed views; the four timing models (5,373 to 5,745 entries
differ, such as the SS clock-to-output fall, 454.7 against 461.3 ps) and both
mode SDCs (the port budgets' reference register is
``forward_in[735]_reg`` here and ``u_return.g_link1[5].payload_q[84]_reg``
in the release) do not. This is the known variation from the tree stage on:
only the build that wrote ``views/`` passes ``rebuilt``. Every other check of
both configurations passed, the record checks among them (21 of 21 each,
against the rows of ``runs/signoff.csv``).

The ECO on another tree
-----------------------

The patch script found everything by query and gave the same change as on
release 3.0's build: 71 gates and 2 flip-flops added, the same 26 dead gates
removed, and two RVT clock buffers back to LVT (the tree stage gave them the
same names here). Both routes in place ended with 0 violations and no open
net; on the first extraction the flow read setup +28.0 ps and hold +9.9 ps,
so the repair round changed nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - This build
     - Release 3.1 (signoff-twelfth)
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - at most 146, 26, none set, 0
     - 73, 26, 2, 0
     - 73, 26, 2, 0
   * - ``nets_rerouted``
     - at most 294
     - 212
     - 217

The new registers again sit on leaf ``clknet_split_17``, each after its
nearest register on that leaf (``make eco1-clock-report``, ps)::

   register                     leaf net          late SS  leaf SS min/mean/max   late FF  leaf FF min/mean/max
   u_regs.peak_entries[0]_reg   clknet_split_17     402.7  401.6 / 402.1 / 402.8    255.6  254.4 / 255.0 / 255.7
   u_regs.peak_entries[1]_reg   clknet_split_17     402.8  401.6 / 402.0 / 402.7    255.7  254.4 / 254.9 / 255.6

Before and after
----------------

Sign-off's figures of this build, in ps unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 database
     - ECO 1 database
   * - Setup, func, SS / TT / FF
     - +31.4 / +142.1 / +195.8
     - +31.7 / +142.7 / +196.0
   * - Hold, func, SS / TT / FF
     - +7.3 / +10.5 / +8.1
     - +17.1 / +15.9 / +8.4
   * - Setup, shift, SS
     - +308.9
     - +301.3
   * - Data slew, worst, SS (limit 320)
     - 309.5
     - 309.5
   * - Clock slew, TT (limit 60)
     - 44.8
     - 44.8
   * - Mean register arrival, skew, port skew at SS
     - 379.9, 103.2, 19.9
     - 379.3, 103.2, 20.1
   * - Power on the workload at TT (mW)
     - 98.20
     - 98.21
   * - Cell area (um2), placed cells
     - 8,610.8, 56,278
     - 8,615.5, 56,325
   * - Static IR drop, worst rail
     - 1.04%
     - 1.04%

The ECO database has 2,929 hold buffers (release 3.1: 2,949).

Other checks on the ECO database
--------------------------------

All own checks passed: floorplan and scan targets (chains 3 and 4 at 1,781),
scan flush (17 passed), the four-state run (7 passed), Vt mix and GDS layers
(8 passed). ``make eco1-handoff-check`` passed 88 items, and its fault case
failed 22 as required. The integrator's wrapper case (``handoff-wrapper``)
was not run on this build.
