Run signoff-sixteenth: release 5.0, the 1.2 GHz grade on a new base
====================================================================

Release 5.0 is a new base on every layer, built from the RTL with ECO 2 in
(interface, Clearing reads) and closed at 833 ps. The same database is signed
off in two speed grades: ``signoff/smem_1200.toml`` at 833 ps and
``signoff/smem.toml`` at 909 ps. The outline, pins, pin order and cycle
behaviour at the ports are release 4.1's, and the abstract LEF is equal to
release 4.1's byte for byte.

The build ran ``make signoff NUM_THREADS=8`` in one command from a clean clone
of commit f12ce2c and an empty build folder, on this machine. It reached the
final database in 1 h 14 min. The own-check fault cases then stopped it: the
Vt fault's copy swapped every third LVT cell to SLVT, which the database
refuses for dont_touch spares (ODB-0368), and, once they were skipped, gave
only 20.9% SLVT, because the Vt step at 833 ps leaves 25,224 cells on RVT. The
fault now swaps every other LVT or RVT cell that is not dont_touch (50.0%,
fails as it must), and ``make signoff`` was started again in the same folder,
where no stage reran. ``signoff run --record`` wrote both configurations' rows
of ``runs/signoff.csv``, and both ``--release`` runs ran with the views of
this build committed.

Trials
------

Two trial builds came first, each in its own folder from a copy of the
working tree. The first (grade-trial-1) had the RTL fixes and the 833 ps
constraints, with the spare groups laid out as in release 4.0. It reached
the final database with +25.3 ps of setup at SS and +8.7 ps of hold at FF on
the flow's extraction, and its four-state run with idle inputs unknown
passed 7 of 7. The second (grade-trial-2) added the spare cover of the tree
stage's cells and a tap cost of 0.2 ps per um for the SRAM gates, and was
stopped after the tree stage: its SRAM leads were those of the first trial
to within 1.1 ps, because each gate already hung on the earliest node
allowed, so the tap cost went back to 0.5. Its first placement, with each
port buffer taken 1 um inside the core rather than at its row, laid 55
groups, since the west pins have no row within 29 um; taking the nearest
row point gave 43.

Verdicts
--------

Both release runs ran on this build with its views committed:

.. code-block:: text

   signoff run signoff/smem_1200.toml --release
   PASS  rebuilt      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS smem_1200: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/smem.toml --release
   PASS  rebuilt      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults

Setup meets the 15 ps margin at SS, TT and FF in both grades, and hold
meets 5 ps at every corner. Goals at 1.2 GHz: 153.66 GB/s (at least 153.6),
107.24 mW (at most 114.9), 8,777.7 um2 (at most 8,876). At 1.1 GHz:
140.81 GB/s, 98.29 mW (at most 105.3). The mutants check caught 29 of 30 and
20 of 20 in control logic; the survivor is release 4.0's return-buffer one.

Before and after
----------------

"Release 4.1" at 909 ps is the release run (signoff-fifteenth). Its database
is gone with the previous machine, so the 833 ps column times the third clean
build's ECO 2 database (record eco2-third-build), which failed only
``rebuilt`` against release 4.1, with sign-off's ``timing`` checks at 833 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 at 833 ps (third build)
     - Release 5.0 at 833 ps
     - Release 4.1 at 909 ps (signoff-fifteenth)
     - Release 5.0 at 909 ps
   * - Setup, func SS / TT / FF (ps)
     - -37.7 / +60.7 / +111.5 (37 endpoints miss at SS)
     - +32.7 / +129.1 / +178.1
     - +32.5 / +139.4 / +192.6
     - +108.7 / +205.1 / +254.1
   * - Output setup at SS, ``seq_stall`` (ps)
     - +2.8
     - +65.6
     - not recorded
     - +141.6
   * - Hold, func SS / TT / FF (ps)
     - +21.6 / +16.2 / +8.0
     - +27.4 / +17.9 / +9.7
     - +17.7 / +11.8 / +9.3
     - +27.4 / +17.9 / +9.7
   * - Setup, shift SS (ps)
     - +88.9
     - +203.7
     - +167.5
     - +279.7
   * - Power on the workload at TT, clock network (mW)
     - not run
     - 107.24, 5.86 (limit 114.9)
     - 98.08, 5.65
     - 98.29, 5.39 (limit 105.3)
   * - Static IR drop, worst rail (SRAM at 6.6 / 6.0 mW)
     - not run
     - 2.24% (15.6 mV, VSS)
     - 1.36%
     - 2.05% (14.4 mV, VSS)

Figures that do not depend on the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (signoff-fifteenth)
     - Release 5.0
   * - Cell area (um2, limit 8,876), placed cells
     - 8,735.9, 57,218
     - 8,777.7, 58,704
   * - SLVT share (own check)
     - 1.51%
     - 1.55% (1,005 of 64,856 instances; 25,224 on RVT)
   * - Hold buffers
     - 2,763
     - 3,426
   * - Mean register arrival of ``clk``, SS / TT / FF (ps)
     - 288.9 / 223 / 188.0
     - 288.7 / 224.0 / 189.3
   * - Port registers from the mean at SS (sign-off)
     - 28.8 ps (limit 45.5 at 909 ps)
     - 31.2 ps (limit 41.65 at 833 ps), none of 2,227 over
   * - Clock skew (sign-off), clock slew at TT, data slew at SS (ps)
     - 52.1, 39.1, 308.3
     - 55.6, 44.2, 311.8
   * - Wire length (um), vias
     - 772,163, 716,395
     - 770,525, 721,995
   * - Synthesized cells, timed logic cells
     - 50,173 (ECO 2 reference netlist)
     - 50,913, 46,591

Setup classes at 833 ps
-----------------------

Release 4.0's database had 51 endpoints below 15 ps at SS in six classes (run
record grade-plan). Each was fixed at its cause (plan, 1.2 GHz speed grade):

.. list-table::
   :header-rows: 1

   * - Class (release 4.0 at 833 ps)
     - Fix
     - Release 5.0 at 833 ps
   * - Sorter CM (``merged``), 3 endpoints, -37.7 ps
     - Repair at 833 ps (SLVT swap and sizing)
     - +37.5 ps (2 endpoints below 60 ps)
   * - P1 lane clock-gate enables, 14, -36.7 ps
     - Per-lane enable copies for the gates
     - none below 60 ps
   * - Port ``seq_mode`` to the P0 gates, 16, -34.8 ps
     - P0 gates open on ``~seq_stall`` from registers
     - gone: no port reaches a clock gate
   * - Register-block counters, 11, -34.2 ps
     - Repair at 833 ps; the Vt step judges RVT at 833 ps
     - +49.0 ps (3 below 60 ps)
   * - P1 payload (``forward_in``), 6, -5.4 ps
     - Per-lane load enable copies
     - +55.8 ps (1 below 60 ps)
   * - Port ``seq_stride`` to ``stall_q``, 1, +3.6 ps
     - Repair at 833 ps
     - none below 60 ps (``seq_stride`` to ``p0_stride[0]``: +41.5 ps)

No endpoint lies below 15 ps at SS, TT or FF, at 833 ps or at 909 ps (``make
grade-classes`` in ``make signoff``). Listed to 60 ps at SS and 833 ps, the
57 endpoints fall into these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below 60 ps
     - Worst (ps)
     - Worst path, cells / wires (ps), levels
   * - Return-buffer lane clock-gate enables
     - 16
     - +32.7
     - ``slot_r2[9]`` to ``u_retbuf.g_entry[1].g_lane[5]``'s gate, 441 / 79, 7
   * - Sorter CM
     - 2
     - +37.5
     - ``p1_address[56]`` to ``merged[1]``, 564 / 29, 16
   * - Port ``seq_mode`` to the P1 load enable copies
     - 8
     - +39.7
     - ``seq_mode[1]`` to ``g_p1_enable[5].load_q``, 208 / 34, 7
   * - Port ``seq_stride`` to ``p0_stride``
     - 1
     - +41.5
     - 231 / 6, 3
   * - Register-block counters
     - 3
     - +49.0
     - ``p0_fast`` to ``linear_count[31]``, 597 / 13, 15
   * - Port ``seq_mode`` to the P1 gate enable copies
     - 8
     - +49.0
     - ``seq_mode[1]`` to ``g_p1_enable[3].gate_q``, 208 / 26, 7
   * - R3 outputs
     - 15
     - +54.3
     - ``slot_r2[9]`` to ``pe_rdata[171]``, 514 / 80, 10
   * - Others (a return-network gate, a P1 payload bit, an output-lane gate,
       ``p0_fast``)
     - 4
     - +55.5 to +58.8
     -

The P1 enable copies now sit on the sequencer port path, as the review
expected (design review, 24), with 39.7 ps to spare at SS.

Clock
-----

The tree is built as in release 4.0. Own clock report on sign-off's
extraction (``make clock-report``):

.. code-block:: text

   corner slow: clk mean register arrival 288.7 ps, reg_clk 76.6 ps
   registers: 12574, arrival min 75.1, 10% 276.4, median 287.9, 90% 302.0, max 320.4 ps (both clocks)
   corner fast: clk mean register arrival 189.3 ps, reg_clk 48.3 ps
   clock cells: hold 3426 gate 296 free 92 gated 744 trunk 3 top 22 delay 219

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Release 5.0
   * - Mean register arrival of ``clk`` at SS
     - at most 300 ps
     - 288.7 ps
   * - Port registers from the mean, SS
     - 30 ps (plan), 41.65 ps (sign-off at 833 ps)
     - 31.2 ps, none of 2,227 over sign-off's bound
   * - SRAM clock lead at FF
     - 50 ps
     - 23.3 to 32.2 ps (release 4.0: 9 to 40 ps)
   * - SRAM clock lead at SS
     - none
     - 40.8 to 50.0 ps

Every SRAM gate hangs on the earliest node that the tree allows, and the 60
to 90 um of wire from it to the SRAM row costs about 35 ps at FF, so the lead
stays short of 50 ps. A trial that charged a tap 0.2 ps per um instead of
0.5 chose the same nodes (a trial build at the tree stage). Hold into the
SRAMs is met by hold buffers, and sign-off's hold at FF is +9.7 ps.

Spares
------

43 groups (6 control, 12 base, 25 fill), 987 cells, 101.9 um2, 1.72% of the
placed instances, against the plan's 35 to 45 groups and 80 to 100 um2. The
groups now also cover the tree stage's port buffers and SRAM gates, which in
release 4.0 left 32 cells up to 38.6 um from a group. On the final database
two cells lie beyond the 30 um limit, both long-wire buffers that repair
placed at the north end of the bank 4 and 5 channel after the spares::

   FAIL spares/distance: farthest cell 34.77 um from a group centre (wire11114), limit 30.0 um,
        2 cells beyond it: wire11082 wire11114

The item stays in ``signoff/pending`` with these figures.

Own checks
----------

Each check passed on this build and its fault case failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - On release 5.0
     - Fault case
   * - Hand-off (``make handoff-check``)
     - 92 passed
     - 22 failed
   * - Drop-in pins against release 4.1's table
     - 5 passed, 2,295 of 2,295 pins equal
     - ``pe_valid[0]`` moved: 2 failed
   * - Scan flush through 8 chains
     - 17 passed
     - 4 failed
   * - Four-state reset, idle inputs unknown
     - 7 passed, ``ID`` reads 534d0303
     - 7 failed
   * - Vt mix
     - 1.55% SLVT
     - 50.04% SLVT, failed
   * - GDS layers
     - 8 passed
     - M8 shape and M7 signal pin, 1 failed each
   * - Floorplan, scan and spare targets, placed database
     - 87 passed
     - swapped pins 3 failed, no spares 27 failed
   * - Same targets, final database
     - 86 passed, ``spares/distance`` failed and listed
     - an unlisted item fails

What failed or was not run
--------------------------

* The own-check fault case of the Vt mix stopped the first ``make signoff``
  (above); the fix is in the fault planter alone.
* The plain 1.1 GHz run inside the second ``make signoff`` failed ``record``
  alone: it started before ``signoff run --record`` had written the
  ``smem`` rows of this build, and compared release 4.1's. The ``--release``
  run after the record passed it.
* ``make signoff``'s setup classes printed only the FF corner: the script took
  the last of its repeated ``--paths`` options. It now takes all of them, and
  the classes above were listed again from the same path tables.
* ``spares/distance`` on the final database, as above.
* The static IR drop came out at 2.24% at 1.2 GHz, above the plan's estimate
  of about 1.5%, and within the 3% limit. Its worst node moved from the SRAM
  path to a top-tree clock buffer (``clkbuf_top_2_10``, VSS); the cause was
  not traced further.
* No power run on an idle trace was made, so the P0 gates' idle cost stays an
  estimate (plan, 1.2 GHz speed grade).
* The rebuilt check passes only on this build folder: builds differ from the
  tree stage on.
