Run signoff-fourteenth: release 4.0
===================================

Release 4.0 is a new base on all layers: ECO 1 in the RTL, spare cells for a
later metal-only change, and a clock tree built by the flow instead of the
tool's tree builder. The build ran ``make signoff`` at 8 threads from the stage
inputs of commit 24ab62d (synthesis to power grid reused from an earlier build
of the same inputs in the same folder, placement onward fresh), then
``signoff run --record`` on the changed figures and ``signoff run --release``
with the views of this build committed.

::

   PASS  lock, placement, size, structure, design, grid, crossings, equiv,
         coverage, macros, bench, electrical, parasitics, slack, corners, lvs,
         power, routing, ir, gatesim, rtl, drc, mutants, clocks, constrained,
         exceptions, sdc, goals, rebuilt, record
   SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` is empty. The first full run, before the views were
copied, failed ``rebuilt`` (3 of 9 views equal, as expected with release 3.1's
views) and ``record`` (excepted endpoints 1,056 against 1,048 recorded).

Before and after
----------------

Release 3.1 is run signoff-twelfth (ECO 1 on release 3.0's database). Figures
are sign-off's extraction and timing unless stated; the clock figures are
``mean_clock_arrival`` at SS, mid between early and late.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 4.0
   * - Setup, SS / TT / FF (ps)
     - +26.7 / +137.1 / +190.4
     - +32.5 / +139.4 / +192.6
   * - Hold, SS / TT / FF (ps)
     - +13.8 / +13.0 / +9.0
     - +17.7 / +11.8 / +9.3
   * - Setup, shift, SS (ps)
     - +302.2
     - +231.7
   * - Mean register arrival of ``clk``, SS / FF (ps)
     - 379.9 / not recorded
     - 288.9 / 188.0
   * - Clock skew (sign-off), port registers from the mean at SS (ps)
     - 110.4, 16.8
     - 52.1, 28.8 (none of 2,211 over 45.5)
   * - Hold buffers
     - 2,949 in release 3.0 (2,929 in signoff-thirteenth)
     - 2,763
   * - Clock slew at TT, data slew at SS (ps)
     - 46.3, 316.6
     - 39.1, 308.3
   * - Power on the workload at TT (mW)
     - 98.25
     - 98.08
   * - Clock network at TT, as sign-off counts it (mW)
     - 5.71
     - 5.65
   * - Cell area (um2), placed cells
     - 8,618.7, 56,345
     - 8,735.9, 57,218
   * - Wire length (um)
     - 774,044
     - 771,720
   * - Static IR drop, worst rail
     - 1.07%
     - 1.36%
   * - SLVT share (own check)
     - 1.62%
     - 1.51%

Power and area stay below the goals (105.3 mW, 8,876 um2). The spare gates and
ties draw 0.7 uW of leakage and take 78.1 um2; the 39 spare flip-flops sit
with the registers in the power breakdown.

Spare cells
-----------

``flow/spares.tcl`` placed 37 groups (5 control, 12 base, 20 fill sites), 896
cells, 92.3 um2, 1.59% of the 56,420 instances after placement with taps
(1.57% of the final 57,226 without tap and fill cells), farthest
standard cell 29.5 um from a group centre (limit 30 um), largest displacement
of a spare 2.6 um:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - INVx1
     - 164
   * - NAND2x1, NOR2x1
     - 123 each
   * - AOI21x1, OAI21x1
     - 82 each
   * - AOI22x1, OAI22x1, AND2x2, OR2x2, XOR2x2, BUFx2
     - 41 each
   * - SDFHx1 on ``clk``, on ``reg_clk``
     - 37, 2
   * - TIELOx1
     - 37

The two register-block groups hold three times the gates. The target check
passes every spare rule on the placed design, and its copy without spares
fails 27 items, all ``spares/``. The tree hung 33 of the 37 ``clk`` spare
flip-flops on an existing ungated leaf; the others got a leaf of their own.

ECO 1 by count and distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/checks/spare_map.py`` decomposes ECO 1's 71 gates
(``tests/cases/eco1_gates.txt``) into 134 spare gates and maps them, with the
two flip-flops, onto the groups nearest the register block's centroid
(x = 13.4 um, y = 45.4 um)::

   group region      distance  cells taken
       0 registers      5.7 um  AND2x2=1 AOI21x1=6 AOI22x1=1 INVx1=12 NAND2x1=9 NOR2x1=9 OAI21x1=6 OAI22x1=3 OR2x2=3 SDFHx1/clk=1 XOR2x2=2
       1 registers      7.5 um  AOI21x1=3 INVx1=12 NAND2x1=9 NOR2x1=9 OAI21x1=6 OAI22x1=3 OR2x2=3 SDFHx1/clk=1
       9 base          32.0 um  INVx1=4 NAND2x1=3 NOR2x1=3 OAI21x1=1 OAI22x1=1
      34 base          36.3 um  INVx1=3 NAND2x1=3 NOR2x1=3 OAI22x1=1
      23 base          48.6 um  NAND2x1=3 NOR2x1=3 OAI22x1=1
      25 base          50.9 um  NAND2x1=3 NOR2x1=3 OAI22x1=1
      14 base          61.6 um  NAND2x1=1
   pass spares/eco: 7 groups used, farthest 61.6 um from the register block centroid

The register block's two groups take 108 of the 136 cells. ECO 1's own cells
spanned x = 5 to 127 um, so the farthest group lies inside the area the change
already covered. With six groups the script fails, as it must. This is a count
and a distance, not a build: the wire delays of such a change were not timed.

Spare groups, red, spare flip-flops light blue, SRAMs green
(``flow/checks/spare_picture.py`` on the final DEF):

.. image:: signoff-fourteenth/spares.png

Clock tree
----------

The tree is the design of ``doc/plan.rst`` (Clocks, modes and scan), chosen
in ``runs/tree-trials.rst``. The tree stage gave 302.3 ps on its estimate,
global route 294.2 ps and the final stage 289.7 ps on the flow's extraction;
sign-off's extraction read 288.9 ps. Own clock report at SS on sign-off's
parasitics (``flow/checks/clock_arrival.tcl``)::

   corner slow: clk mean register arrival 288.9 ps, reg_clk 75.9 ps
   registers: 12551, arrival min 74.3, 10% 272.9, median 290.2, 90% 302.5, max 312.2 ps (both clocks)
   clock cells: gate 309 free 85 gated 751 trunk 3 top 46 delay 362 hold 2763
   trunk clkbuf_trunk_clk_0     at    2.6   71.8 um, output 31.6 ps late
   trunk clkbuf_trunk_clk_1     at   80.8   50.0 um, output 66.2 ps late

The 89 clock gates became 309 (212 copies); 362 delay buffers balance the
branches to the 75th percentile. SRAM clock leads at FF came out at 9.2 to
39.6 ps against the 50 ps aimed at (bank 5 lowest); hold repair covers the
SRAM inputs, and sign-off's hold at FF is +9.3 ps. Clock drift over the 836
leaf nets from the tree stage to the final extraction was -13.3 ps on average,
spread 41.5 ps.

Hand-off
--------

Views were written from this build (``make handoff``) and copied to
``views/``; the LEF and pin file are unchanged from release 3.1. The hand-off
check passed 88 items, and its fault case failed 22 as required.

What failed or was not run
--------------------------

* The target check on the final database (``check-targets-final``, new in
  ``make signoff``) fails ``spares/distance``: 32 cells lie beyond 30 um of a
  group, up to 38.6 um (``input6970``). They are port buffers on the west edge
  and the bank-0 SRAM gate, which the tree stage places after the spares. The
  placed design passes (29.5 um). The first version of the same check also
  counted tap and fill cells into the share; it now counts placed instances.
* While the release sign-off was running, ``make clock-report
  NUM_THREADS=4`` in the same folder took the changed thread count for a
  changed input and rebuilt the stages from the floorplan to global route at 4
  threads before it was stopped. The final database, GDS, SPEF, netlist and
  hand-off of this build date from before that and were not touched, but the
  folder's placed and tree databases are the 4-thread ones. The clock report,
  power breakdown, hand-off check and final target check were then run by
  their commands directly; the ``clock-report`` rule itself has not run
  through make.
* No second build from an empty folder was made; builds differ from the tree
  stage on, so the committed views pass ``rebuilt`` only for this build.
* The spares' wire delays for ECO 1 were not timed, and no metal-only change
  was built on this base.
