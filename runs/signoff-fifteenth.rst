Run signoff-fifteenth: release 4.1, ECO 2 in metal alone
========================================================

ECO 2 (interface, Clearing reads) adds ``CTRL[3]``, which makes a read of
``PEAK_ENTRIES`` clear it, and takes ``ID`` to revision 0x03. It was made on
release 4.0's final database with the spare cells that release 4.0 carries:
no cell was added, removed, moved or resized, fill stayed, and only metal and
via layers up to M5 changed.

The start is the database that wrote release 4.0's views (run
signoff-fourteenth, in its own build folder). The base configuration's
``rebuilt`` check passed on it, 9 of 9 views equal, before ``views/`` was
replaced, and ``signoff run signoff/smem.toml --release`` on that folder gave
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults). The folder's databases from the floorplan to the tree stage are not
release 4.0's: they were rebuilt after the release, once at 4 threads and, in
this run, placement again at 8 threads, when a sub-make without make's ``-o``
options took the stale stamps for changed inputs. It was stopped in the tree
stage; the final database, GDS and hand-off of release 4.0 date from before
and were not touched. The ECO reads only those.

The ECO was built with ``make eco2`` from the ECO stage inputs of commit
d717836, then the hand-off (``eco/eco2/views.mk``), the own checks, the
hand-off check and sign-off were run by their commands one by one, with make's
``-o`` on release 4.0's files. ``signoff run --record`` wrote the
``smem_eco2`` rows of ``runs/signoff.csv``, and ``signoff run
signoff/smem_eco2.toml --release`` ran with the views of this build committed.

The change
----------

``eco/eco2/patch.v`` gives the five changed next-state functions as logic
between release 4.0's registers and the old next-state nets (plan, ECO 2).
Yosys maps it to NAND, NOR, AOI21, OAI21 and inverters, which the register
block's groups hold in number, plus the BUFx2 that becomes ``reg_wdata[3]``'s
port buffer. ``eco/eco2/spares.tcl`` finds free spares by their connections
and places each cell of the patch on the nearest free spare of its type to
the mean of what it connects to, in three rounds::

   New register ctrl: spare_1_sdfh_clk on clk, 5.8 um from the register block's anchor
   New register wdata: spare_1_sdfh_reg_clk on reg_clk, 6.1 um from the register block's anchor
   Assignment round 0: 355.0 um from the targets in all
   Assignment round 1: 167.2 um from the targets in all
   Assignment round 2: 167.2 um from the targets in all
   Tie connections cut: 71
   Nets to route again: 61
   Of them with wires on M6 or M7: 0

The anchor is the mean of the changed and read registers (x = 12.4 um,
y = 48.1 um). After the first route in place, the hold step found one data
pin of the patch below its 8 ps target and fed it through a spare buffer::

   Hold below target through the patch: u_regs.read_hold[3]_reg/D 5.61 ps, setup 184.57 ps
   u_regs.read_hold[3]_reg/D spare_0_buf_2 10.4

Spares used
~~~~~~~~~~~

All 41 lie in the register block's two groups, whose centres are 5.7 um
(group 0) and 7.5 um (group 1) from the block's register centroid. The cells
lie 3.6 to 11.7 um from the anchor:

.. list-table::
   :header-rows: 1

   * - Spare
     - Group 0 (used of held)
     - Group 1 (used of held)
     - Left in both groups
   * - INVx1
     - 4 of 12
     - 7 of 12
     - 13
   * - NAND2x1
     - 0 of 9
     - 9 of 9
     - 9
   * - NOR2x1
     - 3 of 9
     - 9 of 9
     - 6
   * - AOI21x1
     - 0 of 6
     - 3 of 6
     - 9
   * - OAI21x1
     - 0 of 6
     - 2 of 6
     - 10
   * - BUFx2
     - 1 of 3 (hold)
     - 1 of 3 (port buffer)
     - 4
   * - AOI22x1, OAI22x1, AND2x2, OR2x2, XOR2x2
     - 0 of 3 each
     - 0 of 3 each
     - 6 each
   * - SDFHx1 on ``clk``
     - 0 of 1
     - 1 of 1 (``CTRL[3]``)
     - 0
   * - SDFHx1 on ``reg_clk``
     - 0 of 1
     - 1 of 1 (``wdata_q[3]``)
     - 1

The register block has no free ``reg_clk`` flip-flop left besides group 0's,
and no free ``clk`` flip-flop; a later change there takes ``clk`` flip-flops
from groups 9 and 34, 32.0 and 36.3 um from the block's register centroid. The picture marks the used spares in
yellow (``flow/checks/spare_picture.py``):

.. image:: signoff-fifteenth/spares.png

.. image:: signoff-fifteenth/final.png

Against release 4.0
-------------------

Figures are sign-off's (``signoff run --record`` and the release run) on this
build; release 4.0 is run signoff-fourteenth, the start database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - Setup, func, SS / TT / FF (ps)
     - +32.5 / +139.4 / +192.6
     - +32.5 / +139.4 / +192.6
   * - Hold, func, SS / TT / FF (ps)
     - +17.7 / +11.8 / +9.3
     - +17.7 / +11.8 / +9.3
   * - Setup, shift, SS / TT / FF (ps)
     - +231.7 / not recorded / not recorded
     - +167.5 / +412.9 / +517.4
   * - Hold, shift, SS / TT / FF (ps)
     - as func
     - +17.7 / +11.8 / +9.3
   * - Cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - not applicable
     - 67, against 64 planned (61 and 3 for hold) and a goal of 122
   * - Power on the workload at TT, clock network (mW)
     - 98.08, 5.65
     - 98.08, 5.65
   * - Static IR drop, worst rail
     - 1.36%
     - 1.36% (9.52 mV)
   * - Wire length (um), vias
     - 771,720, not recorded
     - 772,163, 716,395
   * - Cell area (um2), placed cells
     - 8,735.9, 57,218
     - 8,735.9, 57,218
   * - Timed endpoints, excepted endpoints
     - 55,102, 1,056
     - 55,106, 1,060

Setup and hold meet the 15 ps and 5 ps aimed at in every corner and mode. The
release run gave SIGNOFF PASS, 31 checks (not applicable: antenna, levels,
faults), ``rebuilt`` 9 of 9 views equal and ``record`` 19 figures within 2%.
The tree is release 4.0's: the own clock report on sign-off's extraction gives
a mean register arrival of ``clk`` of 289.0 ps at SS and 188.0 ps at FF, and
the two new registers keep their spare flip-flops' leaves. The
worst functional paths are release 4.0's. The new logic sets the worst shift
setup path (``address_q[4]`` to ``read_hold[3]``, +167.5 ps at SS). Its
worst hold path at FF, before the spare buffer, was 5.6 ps on the flow's
extraction.

Mask layers
-----------

``eco/eco2/gds_diff.py`` compares release 4.0's GDS with release 4.1's, layer
by layer, as the XOR of the merged shapes over the whole hierarchy (labels are
not compared; a shape cut differently with the same outline counts as no
change)::

   layer    name               before      after xor shapes    xor um2
   19/0     M1.drawing        1516845    1516884         98     0.0183
   20/0     M2.drawing         898923     899307       1509     3.5195
   21/0     V1.drawing        3077755    3077794        371     0.1202
   25/0     V2.drawing         429314     429545        673     0.2181
   30/0     M3.drawing         765674     766251       1245     5.3996
   35/0     V3.drawing         155678     155828        182     0.0786
   40/0     M4.drawing         269290     269545        305     5.2878
   45/0     V4.drawing          60919      60935         16     0.0092
   50/0     M5.drawing         130160     130184         24     0.7668
   55/0     V5.drawing          31990      31990          0     0.0000
   60/0     M6.drawing          65721      65721          0     0.0000
   65/0     V6.drawing          17536      17536          0     0.0000
   70/0     M7.drawing          19847      19847          0     0.0000
   changed 9 of 40: M1.drawing M2.drawing V1.drawing V2.drawing M3.drawing V3.drawing M4.drawing V4.drawing M5.drawing

Nine masks are made again: M1, V1, M2, V2, M3, V3, M4, V4 and M5. Every base
layer (well to V0, the Vt and SDT layers) and M6, V5, V6 and M7 are
unchanged (the other 27 layer and datatype pairs too), and sign-off's ``frozen`` check agrees: ``base_layers``,
``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``layer/M6``, ``M7``, ``V5``, ``V6`` pass with 0 changes.

Holding the upper layers
~~~~~~~~~~~~~~~~~~~~~~~~

Three trials, each from the same start database:

#. The take term read ``reg_req`` behind its port buffer. That net runs on M6
   and M7 to the west edge, and routed again it lost them: 13 GDS layers
   changed, M6, M7, V5 and V6 by that net alone (second build's folder).
#. The take term read ``request_q``'s next-state net instead (``reg_req``
   outside the register reset). No net routed again carried M6 or M7, but the
   global router sent ``request_q``'s next state up to M6: 11 layers changed,
   M6 and V5 among them.
#. The ECO's global routes were held to M2 to M5 (``set_routing_layers`` in
   the spare and hold sessions), with the detailed router's range left at M2
   to M7 since other nets' guides reach M7 (DRT-0155 otherwise). M6, M7, V5
   and V6 held, in both builds.

The scratch session with held nets made special, which sign-off's notes give
for this case, was not needed and was not tried. Routing on M2 to M4 alone, to
hold M5 and V4 as well, was not tried: 24 M5 shapes changed.

Second build
------------

The script ran on a second, independent clean build of release 4.0 (its own
clone and folder, ``make final`` from an empty folder at 8 threads, side by
side with this work). It made the same change by query: its spare report is
identical line for line (the same 38 gates and 2 flip-flops on the same
spares, the same 21 nets read, 71 ties cut, 61 nets), and no rerouted net
carried M6 or M7. Its hold step found no patch endpoint below 8 ps there, so
it used no spare buffer (40 spares). Its GDS comparison also changed M1 to M5
and V1 to V4 alone.

Its sign-off (``make signoff-eco2``) gave SIGNOFF FAIL on ``rebuilt`` and
``record`` alone, 28 passed, ``lock`` not applicable (no lock beside that
clone). ``frozen`` passed with 0 cells added, removed, moved or resized and
65 nets rerouted, and ``equiv``, ``slack`` and ``goals`` passed. ``rebuilt``
fails because that clone's views are release 4.0's and its tree differs from
the tree stage on; ``record`` fails because its ``runs/signoff.csv`` had no
``smem_eco2`` rows. Its worst hold at FF is +4.0 ps, on a release 4.0 path of
that build (``u_return.g_link1[2].payload_q[10]_reg/SI``), and its setup at SS
+36.7 ps.

What failed or was not run
--------------------------

* The target check on the ECO database fails ``spares/distance`` as release
  4.0's does (32 cells up to 38.6 um from a group, plan 30 um); both stand in
  ``signoff/pending`` under own keys, and ``make signoff`` goes on past them.
* The first release run of this build failed ``record`` alone: the first
  ``--record`` run had left out the goals, so ``linear_gbps`` and
  ``indexed_cycles_per_vector`` had no row.
* The first own-check run went through make's ``signoff-eco2`` rule, whose
  sub-makes do not carry ``-o``; it rebuilt the start folder's floorplan and
  placement before it was stopped (see above).
* The tree stage's arrival file of the start folder is the 4-thread rebuild's,
  so the clock drift that the final stage reports against it is not release
  4.0's.
* No new mutant of the signed-off tool set lands on the ECO 2 logic. The bench
  run ``peak_clear`` and hand-made faults cover it (README, Known weaknesses).
