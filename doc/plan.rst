Kimolos-SMEM plan
=================

Kimolos-SMEM is the shared vector memory of one cluster of eight PEs in the
camera SoC's vision array. It holds 32 KB in eight single-port 256x128 SRAM
banks, interleaved on element address bits [2:0]. In every ``clk`` cycle the
array can present one vector: eight lane requests of one 128-bit element each
and a descriptor from the sequencer. Linear vectors with an odd stride are
conflict-free and pass a pipelined 8x8 omega network at one vector per cycle
(141 GB/s at 1.1 GHz, 154 GB/s at 1.2 GHz) with a fixed load latency of 9
cycles. All other vectors
go through a conflict sorter that splits them into rounds the network can pass
while the array is stalled. Read data returns through a second omega network.
Configuration and conflict counters sit behind a four-phase register port on
``reg_clk``.

The block is closed flat in ASAP7 on the seven-layer stack (M1 to M7) at
1.2 GHz, and the same die is signed off at 1.1 GHz as well (1.2 GHz speed
grade). What is seen at the ports is specified in the interface note.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``smem``
     - Top: P0 input registers, stall flop, output registers (R3) and delivery
       select, reset synchronizers
   * - ``smem_agen``
     - P1: lane addresses, path select, fast-path switch settings, lane payload
   * - ``smem_sorter``
     - Merge groups, conflict matrix, round select, round settings, stall
       release, entry allocation
   * - ``smem_omega``
     - One pipelined 8x8 omega network with a payload-width parameter; used
       forward (138 bits) and as the mirrored return network (128 bits)
   * - ``smem_retbuf``
     - Return buffer: ``RETURN_DEPTH`` entries of 8 lanes x 128 bits
   * - ``smem_bank``
     - Bank input register (F3 side), clock gates, SRAM wrapper
   * - ``smem_regs``
     - Register port, clock crossing, control register, counters, peak
       entries
   * - ``smem_sram_256x128``
     - Wrapper over ``fakeram_256x128``
   * - ``smem_clock_gate``
     - Wrapper over the ICG cell, test enable from ``scan_en``
   * - ``smem_sync``
     - Two-flop synchronizer

Omega network
-------------

The forward network connects lane *p* to bank *b* in three stages. Each stage
is a perfect shuffle followed by four 2x2 switches. We number the links on the
bank side of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Link used by lane *p* going to bank *b*
     - Switch input chosen by
   * - 1
     - ``{p[1:0], b[2]}``
     - ``p[2]``
   * - 2
     - ``{p[0], b[2:1]}``
     - ``p[1]``
   * - 3
     - ``b``
     - ``p[0]``

Two lanes share a link of stage *k* when their lane bits ``p[2-k:0]`` and bank
bits ``b[2:3-k]`` are equal. A set of lanes passes in one cycle when no two of
them with different addresses share a link. Every odd-stride linear vector
passes (all 32 cases of ``stride[2:1]`` and ``A_0[2:0]``), as do 4,096 of the
40,320 permutations of eight banks.

The return network is the same module wired as the mirror image: bank *b*
enters at the position of the forward stage-3 link *b*, and each return stage
undoes one forward stage, so the data of lane *p* retraces the links of its
forward path. Return stage 1 then joins banks 2k and 2k+1, the pair that shares
forward stage-3 switch *k*, and sits in that pair's channel. A round that
passes forward also passes back. Where merged lanes share the return path of
their group, the switch broadcasts one input to both outputs.

Switch settings are computed ahead of the network from the set of active lanes
and their banks, and travel with the payload:

* forward, stage *k*: each link takes its valid bit and the select bit of the
  active lane whose path uses it (``p[3-k]``);
* return, stage *k*: each lane-side link takes the valid bit and the bank bit
  (``b[3-k]``, return stage 1 uses ``b[0]``) of the receiving lane whose path
  uses it.

Settings are a table of ``stride[2:1]`` and ``A_0[2:0]`` on the fast path, and
the same function of the round's lanes in the sorter. Both use one function.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Content
     - Placement
   * - 1
     - P0
     - Input registers, all lane and sequencer inputs, stall flop
     - Under the south pins
   * - 2
     - P1
     - Lane addresses, bank and row, path select, fast-path settings, payload
     - Lower band, by lane
   * - 3
     - F1
     - Forward stage 1 (payload 138 bits: data 128, row 8, store 1, valid 1)
     - Middle band
   * - 4
     - F2
     - Forward stage 2
     - Middle band
   * - 5
     - F3
     - Forward stage 3, bank input register (address, write enable, enable,
       data)
     - Bank channel
   * - 6
     - SRAM
     - Samples F3
     - North row
   * - 7
     - R1
     - Return stage 1, taken straight from ``rd_out``
     - Channel of the bank pair
   * - 8
     - R2
     - Return stage 2
     - Middle band
   * - 9
     - R3
     - Return stage 3, output register (``pe_rdata``, ``pe_rvalid``,
       ``seq_rindexed``)
     - Under the south pins

The linear load latency is L = 9 cycles against a limit of 10. The tenth cycle
is kept in reserve for a crossing that placed timing shows cannot close.

Irregular vectors add two stages between P1 and F1. CM registers the merge
groups, the conflict matrix and the pending set one cycle after P1. RND
registers each round's lane select and its switch settings. F1 then takes the
round's payload from the P1 registers, which hold the vector until its last
round has been injected.

Every network stage register, each return-buffer lane and each bank has a clock
gate enabled by its valid bit, and so do the P0, P1 and R3 lane registers.
``CTRL[2]`` and ``scan_en`` hold them open. The P1 payload and the return-buffer
lanes must keep their data while a vector is in the sorter, so they also have a
load enable of their own and stay correct with the gates held open.

Conflict sorter
---------------

Lane order is the reference: an irregular vector behaves as if its valid lanes
were performed one at a time, lane 0 first. The sorter keeps that order with
three rules.

Merge groups (CM)
   A valid load *j* joins the group of the lowest valid load *i < j* of the same
   address that has no valid store to that address between *i* and *j* in lane
   order. For load, store, load, load on one address, lanes 2 and 3 form a
   group and lane 0 stands alone.
   Every other valid lane leads its own group. Only leaders are sent forward;
   the members of a group get the leader's data by a broadcast in the return
   network. A member is counted in ``MERGE_COUNT``.

Conflict matrix (CM)
   Leaders *i* and *j* conflict if any lane of one group shares a forward link
   with any lane of the other (stage *k*: ``i[2-k:0] == j[2-k:0]`` and
   ``bank_i[2:3-k] == bank_j[2:3-k]``, where *i* and *j* here are the lanes).
   Two groups on one bank always conflict.

Round select (RND)
   ``sel_i = pend_i & AND over j < i of !(pend_j & C_ij)``, over the leaders.
   The pending set starts as all leaders and loses ``sel`` at each issued
   round. A leader never passes an earlier pending leader it conflicts with,
   which keeps lane order for every address. The lowest pending leader always
   issues, so a vector takes at most 8 rounds. The loop ``pend -> sel -> pend``
   is two gate levels and the register.

A round carries the selected leaders forward and, for the return network, every
load lane of the selected groups. Its settings are computed from ``sel`` and the
banks and registered in RND with it.

Worked cases (all loads unless stated):

.. list-table::
   :header-rows: 1

   * - Vector
     - Rounds
     - Merged
   * - stride 4 (banks 0, 4, 0, 4, ...)
     - 4
     - 0
   * - stride 1024 (two addresses in one bank)
     - 2
     - 6
   * - stride 512 (four rows of one bank, each read by two lanes)
     - 4
     - 4
   * - stride 8 (eight rows of one bank)
     - 8
     - 0
   * - stride 2
     - 2
     - 0
   * - eight stores to one address
     - 8
     - 0
   * - lane 3 stores A, lanes 1 and 6 load A
     - 3
     - 0
   * - bit-reversed banks (lane *p* to bank rev(*p*))
     - 2
     - 0
   * - indexed, lane-private bins (bank = lane)
     - 1
     - 0
   * - no valid lane
     - 0
     - 0

Return buffer and delivery
--------------------------

The return buffer has ``RETURN_DEPTH`` entries, each 8 lanes x 128 bits. An
irregular vector with at least one valid load lane takes a free entry at the
edge its first round is registered in RND; while no entry is free the sorter
issues nothing and the stall stays high. An entry freed at edge *d* can be taken
again at edge *d+1*. A vector without load lanes takes no entry.

Each round carries its entry number, a last-round flag and its receiving lanes
down the pipeline. At R3, the results of a round that is not the last are
written into their lanes of the entry and nothing is shown. The last round shows
the whole vector: lanes it receives come from the return network and the other
load lanes from the entry. The entry is freed at that edge. The delivery
therefore occupies the output slot of the last round and never meets a fast-path
result.

Stall
-----

``seq_stall`` is a register next to the sequencer pins, ORed with the core's
synchronized reset. At each edge it loads 1 when any of these holds:

* the vector taken at this edge is irregular (from ``seq_mode`` and
  ``seq_stride[0]``);
* P0 or P1 holds an irregular vector before the edge;
* the sorter holds a vector before the edge and, after this edge, it will
  either still lack an entry it needs or have pending leaders that do not all
  issue in one round.

The last rule is the early release. A vector taken at the edge after the stall
falls reaches F1 two edges later, by which time the sorter has injected the
last round. The release is judged on the pending set (no two remaining leaders
conflict), never on a round being registered, so a vector with no valid lane
also ends the stall. With an entry free, a one-round vector holds the sorter for
three cycles, so the sorter alone accepts one vector in four cycles.

Indexed rate
~~~~~~~~~~~~

A vector of *R* rounds holds the sorter for max(*R*, 2) + 2 cycles. Its entry
is held from its first round (RND) to delivery (R3), *R* + 7 edges, and can be
taken again one edge after it is freed. A stream of such vectors runs at the
slower of the two limits:

.. list-table::
   :header-rows: 1

   * - ``RETURN_DEPTH``
     - Cycles per vector, one round
     - Cycles per vector, two rounds
   * - 1
     - 8
     - 9
   * - 2
     - 4
     - 4.5
   * - 3 or 4
     - 4
     - 4

Four cycles is the sorter's own rate. In the array, where one sequencer drives
eight blocks, the sequencer presents a vector only after a cycle in which all
eight stalls were low (interface, Several blocks on one sequencer). Each
irregular vector then costs one cycle more, so a stream of one-round or
two-round vectors runs at five cycles per vector at every depth from 2 on (see
Size).

Resets
------

Each reset is synchronized by two flip-flops in its own domain and acts
synchronously, since ASAP7 scan flip-flops have no asynchronous reset. The core
reset clears pipeline valid bits, the sorter, entries, counters, the peak
entries and ``CTRL``.
SRAM contents, the data registers of the pipeline and the return buffer are not
reset.

The register handshake survives a reset of either side. On the register side
the request is registered in ``reg_clk`` (forced low in reset) before it is
synchronized into ``clk``. On the core side the request synchronizer, the
acknowledge flop and the read-data hold register follow the handshake and are
not cleared by the core reset. The access itself is held off while the core is
in reset, so a transfer that straddles a core reset completes once, after it.
The acknowledge is synchronized back into ``reg_clk`` and delayed by one more
flop. The register-domain reset clears both, so a short register reset cannot
leave an old acknowledge standing when it ends. The core's acknowledge flop
falls with the request even while the core is in reset. ``reg_rdata`` is a
``reg_clk`` register loaded when that delayed acknowledge rises, so outside a
register reset it changes only with ``reg_ack``. ``reg_ack`` is the delayed
acknowledge gated by the register domain's synchronized reset.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Case analysis
   * - ``func``
     - 0.833 ns (1.2 GHz grade) or 0.909 ns (1.1 GHz grade)
     - 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

The two clocks are asynchronous in ``func``. The only crossings are the
register handshake (two synchronizers and the qualified address, data and read
data) and the two reset pins.

Scan uses eight chains stitched by placement: seven of ``clk`` flip-flops,
within a few flip-flops of each other (about 1,790 each), and one of the
``reg_clk`` flip-flops (about 52), so no chain changes clock. Chains are taken
by the clock root of each flip-flop, not by its place. No chain ends on the
first stage of a synchronizer, and the reorder below keeps each chain's last
flip-flop. Eight balanced chains would shift about 14% faster; the clock rule
costs that. After the clock tree is built each chain is reordered
so that the flip-flops of one leaf clock net follow each other, which leaves
about 250 links per chain between leaf nets instead of about 1,300. The clock gates take their test enable from
``scan_en``.

The ``clk`` tree is built by the flow, not by the tool's tree builder, whose
H-tree gave about 380 ps of mean register arrival at SS in release 3.x: 108 ps
from the west pin to a root in the die's middle through four wire buffers, 23
delay buffers in front of the ungated registers' tree, and every branch delayed
to the latest one, a gate whose registers lay 60 um from it. The new tree is
laid out from the floorplan:

* Leaves. Registers are cut into groups of at most 24 that span at most 25 um,
  each on a BUFx4 (SLVT) at its centroid. Below a clock gate the leaves are
  taken four at a time within 20 um, and each such set gets its own copy of
  the gate, on the same enable and test enable, at its centroid. An ICG slews
  about 3.4 ps for each fF it drives, so one gate feeding leaves over 60 um
  gave 130 ps of slew at their inputs. The 89 gates become about 300 copies.
* Spare flip-flops join the nearest ungated leaf of their clock within 30 um,
  as one more register at most 30 um from its buffer. One with no such leaf
  (in a channel, where the registers are gated) gets a leaf of its own, which
  is balanced like any other branch.
* Trunk. A BUFx16f at the pin, and one every 100 um along an L to the root at
  the sinks' centroid (about x = 135 um, y = 48 um, in the band), so the port
  sees one buffer's input. The pin lies 160 um from the root.
* Top tree. From the root, each node halves its sinks by count across their
  wider side twice and drives the quarters through BUFx12 (SLVT) at their
  centroids, until 24 sinks or fewer are left. With about 380 sinks (gate
  copies and ungated leaves) that gives two levels below the root.
* Balancing. Branches differ by their wire lengths, and ungated leaves lack
  the gate's stage. Each branch earlier than the 75th percentile of the
  branches' mean arrivals is delayed by BUFx2 cells at its input to it. The
  quarter above it is left as it lies, within about 25 ps of it in the
  trials. Port registers further than 15 ps from the mean at either corner
  then move to a nearer leaf behind the same gate.
* SRAM gates. They take part in the tree's build as sinks, leave it for the
  balancing, and are then hung on the tree net that brings each SRAM clock pin
  50 ps ahead of the mean register arrival at FF, where the SRAM's 50 ps input
  hold binds. The trunk and the root are not used, since a wire from them would
  slow every register.

Derived at SS from the stage delays of the tree trials (late arrival, placement
estimate with clock wires as M5): port driver 11 ps, trunk and root 105 ps,
two levels 90 ps, gate copy 45 ps, leaf 41 ps, about 290 ps at the median
register, and about 300 ps mid between early and late after balancing. The
latest branches are those whose gate copies lie farthest from their node in
the widest quarters (the network stages in the channels). Wires beyond 130 um
are buffered. The trunk runs south first from the pin, through the strip of
rows between the west die edge and the first SRAM's keep-out, and then east
along the band. The ``reg_clk`` tree is built the same way; its 50 registers and
two spare flip-flops make three or four leaves near the west edge.

Hold repair uses the kit's delay cells (HB1xp67 to HB4xp67), which give about
2.6 times the delay of a BUFx2 for 1.4 times its area, and no other stage may
use them. Most hold paths are port inputs: their minimum budget of 0 ps counts
from a register's early arrival, and the capturing register's late arrival
lies about a tenth of the insertion delay after it.

Size
----

Cells were counted at the first synthesis of the full RTL (Yosys, LVT, flops
mapped to DFFHQNx1, SRAMs and clock gates included):

.. list-table::
   :header-rows: 1

   * - ``RETURN_DEPTH``
     - Cells
     - Of which buffers
     - Flip-flops
     - Cell area (um2)
   * - 1
     - 41,208
     - 2,874
     - 10,444
     - 16,654
   * - 2
     - 45,643
     - 3,199
     - 11,477
     - 17,261
   * - 3
     - 50,138
     - 4,582
     - 12,510
     - 17,895
   * - 4
     - 53,592
     - 4,873
     - 13,535
     - 18,477

We set ``RETURN_DEPTH`` to 2, the planned depth. The block is always one of
eight behind the array sequencer, under the rule of the interface note
(Several blocks on one sequencer), so after an irregular vector of *R* rounds
taken at edge *a* the next one is taken at edge *a* + max(*R*, 2) + 3 at the
earliest. An entry is held from edge *a* + 3 to *a* + *R* + 9 and can be taken
again one edge later, so two entries allow one vector every (*R* + 7) / 2
cycles, which is less than max(*R*, 2) + 3 for every *R* of 1 or more. At
depth 2 no vector in the array therefore waits for an entry, and a third entry
would never be used. It would cost 4,495 cells, 1,033 flip-flops and 634 um2 in
each block, and gain only the two-round rate of a block driven alone (see
Indexed rate). The cell area includes the eight SRAMs (11,236 um2), so the
logic is about 6,030 um2, and about 7,070 um2 after scan replacement. Taps, the
clock tree and repair add to the instance count after placement.

Floorplan
---------

The die is 2:1. Its core was sized at ``RETURN_DEPTH`` 3 from 48% utilization
of the cell area after scan replacement plus the SRAM area, rounded up to a
2.16 um grid that keeps rows, sites and the SRAM pin pitch aligned with the
north core edge, and it has been the fixed outline since (see RTL freeze and
fixed outline). The floorplan script sets it as such:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area after scan replacement
     - 7,067 um2 (about 7,800 um2 at ``RETURN_DEPTH`` 3)
   * - SRAM area
     - 11,236 um2
   * - Die
     - 289.44 x 144.72 um
   * - Core (2.16 um margin)
     - 285.12 x 140.40 um
   * - Utilization at the start of placement
     - 45.7% (48% at ``RETURN_DEPTH`` 3)

* The SRAMs sit unrotated (16.72 x 84 um) against the north core edge in four
  facing pairs. The west copy of each pair is mirrored so that its pins face
  the 24 um channel that holds forward stage 3, return stage 1 and the bank
  registers of both banks.
* Each SRAM has a 2 um keep-out, made by cutting the rows round it.
* The band below the SRAM row is 54 um high. It holds P0 and R3 under their
  pins, P1, the sorter and the return buffer in the lower half and the middle
  network stages above them.
* South edge: 2,197 pins in the array's order, lane 0 at the west, the
  sequencer pins between lanes 3 and 4, alternating M5 and M3. Within a lane the
  write and read data bits alternate so that each bit's input and output sit
  together. The order is written once in ``flow/pins/smem.pins`` and handed to
  integration.
* West edge: ``clk`` and ``reg_clk`` at mid-height, then resets, the register
  port and scan, on M4.

Two arrangements of the pairs were compared at global route (A, even pitch, and
B, two pairs pushed to each end). The result and the choice are in the run
records.

RTL freeze and fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 707eba6, the last change to ``rtl/``, which the
first whole pass through every stage and sign-off was built from. The outline
is fixed from run fp-B:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 289.44 x 144.72 um, 41,888 um2
   * - Core
     - 285.12 x 140.40 um, 40,031 um2
   * - Utilization at the start of placement
     - 48% at ``RETURN_DEPTH`` 3; 45.7% at 2 (see Floorplan)

Later RTL changes need a reason from a report, a review or a failing test, and
they are listed with it in the run records.

ECO 1
~~~~~

ECO 1 adds the read-only register ``PEAK_ENTRIES`` at 0x28 and takes the
revision in ``ID[15:8]`` from 0x01 to 0x02 (interface, Peak entries). Software
needs the peak because ``STATUS[6:4]`` is sampled once per register transfer,
about a hundred core cycles apart, while an indexed vector holds an entry for
only *R* + 7 edges.

In ``smem_regs`` the register is three flip-flops in the core domain. Each
cycle they load the larger of their value and the entries in use, under the
counter enable, and they clear with the counters. At ``RETURN_DEPTH`` 2 the
count of busy entries never sets its bit 2, so synthesis keeps two of them. The
read multiplexer gains the address 0x28. The change touches no other unit, and
no path through it is longer than the counters' own.

Release 3.1 made the change as an ECO on release 3.0's routed database: 73
cells added, 26 removed, none moved (record of release 3.1). From release 4.0
the change is in the RTL, the model, the bench and the traces, and is the only
change to the frozen RTL since release 3.0; its reason is ECO 1. Release 3.1
itself is built from commit 87c0b06.

Spare cells
-----------

Release 4.0 is a new base on all layers, and the change after it is to be made
in metal alone, so the base carries spare cells. ECO 1 of release 3.1 needed,
in the register block, two scan flip-flops on a ``clk`` leaf and 71 gates,
mostly inverters, NAND, AND-OR and OR-AND gates. Decomposed into simple types
that is 31 inverters, 31 NAND2, 30 NOR2, 13 OAI21, 10 OAI22, 9 AOI21, 6 OR2, 2
XOR2, one AOI22 and one AND2. A change in control logic needs the same kinds,
so every group holds these LVT cells, all dont_touch except the flip-flops.
Groups inside the register block hold three times the gates, since changes to
registers and their read multiplexer land there, and one ``reg_clk`` flip-flop
each (two in the trial placement), which stitching puts in the ``reg_clk``
chain whatever its place:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
   * - INVx1
     - 4
   * - NAND2x1, NOR2x1
     - 3 each
   * - AOI21x1, OAI21x1
     - 2 each
   * - AOI22x1, OAI22x1, AND2x2, OR2x2, XOR2x2, BUFx2
     - 1 each
   * - SDFHx1 on ``clk``
     - 1
   * - SDFHx1 on ``reg_clk``
     - 1, in register-block groups only
   * - Gates in register-block groups
     - three times the counts above
   * - TIELOx1
     - 1

A group is 22 cells and 2.27 um2, and a register-block group 63 cells and
6.4 um2. Every gate input and each flip-flop's D input sits on the group's own tie net, driven by its TIELOx1, so that a metal change
cuts the tie at a pin and takes the input. Gate outputs are left open. The
flip-flops are left free: their clock pins start on the clock port's net, so
the tree hangs them on an ungated leaf of their own clock, and scan stitching
puts them in the chains by location with SE on ``scan_en`` and D tied, so full
scan holds before and after a change. Spares are named ``spare_N_*`` and are
made FIRM after placement. The Vt step leaves dont_touch cells alone, so the
spares stay LVT, and a metal-only change closes its timing with the spares and
the other cells as they are placed, with no Vt swap or resize.

Groups are placed by ``flow/spares.tcl`` after global placement, before scan
stitching, at sites found by query from the rows, the SRAMs and the register
names:

* Base sites lie 58 um apart along the rows and 29 um across them, every other
  line shifted by 29 um, so the diamonds of Manhattan radius 29 um round them
  tile the rows. Sites in an SRAM or its keep-out are dropped.
* The control logic gets sites at half that pitch each way: the register block
  (``u_regs.*``, by the west edge), the sorter (``u_sorter.*``) and the return
  buffer's control (``slot_*``, ``round_*``, the sorter's entry allocation),
  each the bounding box of its registers with the outer twentieth cut off. The
  omega datapaths get the base pitch only.
* While a standard cell lies farther than 29 um from every site, a fill site
  is added near it. Most fill sites land in the 24 um channels between SRAM
  pairs, where a diamond covers only 29 um of the channel's height.

The limit is 30 um from any standard cell to the nearest group centre, 1 um
more than the site radius because legalization and repair still move cells. A
diamond covers 1,680 um2, so the 26,400 um2 of rows take about 16 groups as one
open area, and the channels and control regions bring that to about 35 to 45
groups: 800 to 1,000 cells, 1.4 to 1.8% of the placed instances, 80 to 100 um2
of cell area and about 0.2 mW at TT (leakage and the flip-flops' clock pins),
within the 257 um2 and 7 mW that release 3.1 left below the goals. The target
check counts the groups by type and region, the largest distance, the ties,
open outputs, dont_touch, the flip-flops' clocks and chains, and fails on a
copy of the layout without spares.

ECO 2
-----

Release 4.0's masks are taken as made, so ECO 2 (interface, Peak entries) is
made in metal alone on release 4.0's final database, with the spares that it
carries. The change adds ``CTRL[3]``, which makes a read of ``PEAK_ENTRIES``
clear it, and takes the revision in ``ID[15:8]`` to 0x03. Release 4.1's RTL
stayed release 4.0's, and the patched RTL, model, bench and traces were built
from ``eco/eco2``. That folder and its make rules are in commit 7d576fa, which
builds release 4.1; from release 5.0 the change is in the RTL itself.

We write the change as logic between release 4.0's registers and ports
(``eco/eco2/patch.v``) rather than copying the resynthesized cones whole,
since only five next-state functions change and each is the old one with one
term added:

.. list-table::
   :header-rows: 1

   * - Register
     - New next state
   * - ``read_hold[3]``
     - old next state, or a ``CTRL`` read with ``CTRL[3]`` set
   * - ``read_hold[8]``
     - old next state, or an ``ID`` read
   * - ``peak_entries[1:0]``
     - old next state, and not a clearing read
   * - ``CTRL[3]`` (new, ``clk``)
     - 0 in core reset, else write data bit 3 on a ``CTRL`` write, else held
   * - ``wdata_q[3]`` (new, ``reg_clk``)
     - ``reg_wdata[3]`` on a take, else held

The terms read the address, direction and handshake registers from their QN
pins, the core reset and the old next-state nets, which the patch cuts at the
data pins. The take of a new request reads ``request_q``'s next-state net,
which is ``reg_req`` outside the register reset, and not the net behind
``reg_req``'s port buffer: that net runs on M6 and M7 to the west edge, and in
a trial routing it again changed both layers. Yosys maps the logic to NAND,
NOR, AOI and OAI gates and inverters, of which the register block's two groups
hold 24 to 12 each, against 6 of each AND2, OR2, XOR2 and BUF.
``reg_wdata[3]`` had no load in release 4.0, so it gets a spare BUFx2 as its
port buffer. The patch is 37 gates and one buffer:

.. list-table::
   :header-rows: 1

   * - Spare type
     - Used
     - In the register block's groups
   * - INVx1
     - 11
     - 24
   * - NAND2x1
     - 9
     - 18
   * - NOR2x1
     - 12
     - 18
   * - AOI21x1
     - 3
     - 12
   * - OAI21x1
     - 2
     - 12
   * - BUFx2
     - 1
     - 6
   * - SDFHx1 on ``clk``, on ``reg_clk``
     - 1, 1
     - 2, 2

``eco/eco2/spares.tcl`` finds free spares by their connections (every input on
a TIELO net, output open), traces each spare flip-flop's clock to its port,
and gives each patch cell the nearest free spare of its type to the mean of
what it connects to, in three rounds. All of it lands in the two
register-block groups, whose centres lie 5.7 and 7.5 um from the block's
register centroid, 33 cells in one and 7 in the other. The flip-flops keep their clock leaves and chain links, so
the tree and scan order stay release 4.0's, and the new registers are named
as the spares are.

The script cuts 71 tie connections and routes 61 nets again, in place: the 38
new nets, the 21 nets that the patch reads (its cells' pins join them) and
the two groups' tie nets, which lose pins. None of them carries M6 or M7. A
spare buffer for hold, if a path needs one, adds three. The router also moves
some neighbours' wires while it clears spacing, as ECO 1's did (62 more
nets), so the goal for rerouted nets is twice the 61. The new wires are short and in
the register block, so we expect M1 to M5 and V1 to V4 to change at most,
and hold M6, M7, V5 and V6, with ``base_layers``, ``clock_tree``, ``ports``,
``pins``, ``pin_order`` and ``outline``, in the ``[frozen]`` table of the
ECO's sign-off configuration.

Power grid
----------

* Followpins on M1 and M2.
* M5 vertical straps (0.216 um) and M7 vertical straps (0.544 um) on one
  8.64 um pitch. The M7 straps are the block's VDD and VSS pins, where the
  chip's grid lands.
* M6 horizontal straps (0.288 um, 10.8 um pitch) in the band below the SRAM row
  only. M6 is the only horizontal layer over the SRAMs and the network buses
  need it, so over the SRAM row M6 is cut back to small via pads under each M7
  strap. These stacks feed the M5 straps that land on the SRAMs' M4 rails.
* V6 arrays use a cut pitch of 0.34 by 0.08 um, which the deck's V6 spacing
  needs.

The budget is 3% of 0.7 V, 21 mV per rail, fed at the M7 straps at the typical
corner. We plan at most 15 mV at any node. Each SRAM counts about 9 mW (its own
Liberty power plus the specified 6 mW), about 13 mA. Estimated along the SRAM
path, the drop is 6 to 7 mV (vias about 3.5 mV, M5 about 2.5 mV).

Timing budgets
--------------

* Period 909 ps in the 1.1 GHz grade (833 ps in the 1.2 GHz grade, below),
  setup uncertainty 27 ps, 5% late and early derate on cells and wires, SS
  0.63 V 100 C. About 770 ps are left per stage after clock-to-output and
  setup.
* The SRAM has a typical view only, so its arcs carry 10%. Its 218 ps
  clock-to-output feeds R1 directly. Its 50 ps input hold is met by clocking it
  early or by hold buffers in the channel.
* The PE budget of 360 ps leaves about 450 ps inside for P0 and R3, and the
  sequencer budget of 450 ps leaves about 360 ps for the stall decision next to
  its pins. Registers on port paths must lie within 30 ps of the mean clock
  arrival.
* Vt: LVT by default. Synthesis maps to LVT only and repair may swap to SLVT on
  failing paths, at most 25% of instances. After the ECO, a cell whose worst
  path keeps more than 250 ps at SS goes to RVT, which has the same footprint
  and pins, to cut leakage. Clock cells and registers keep their Vt.
* In the implementation flow the shift enable is left free and bounded at the
  shift period, because in functional operation it is held at 0.

1.2 GHz speed grade
-------------------

Release 5.0 adds a 1.2 GHz grade of the same die: the outline, pins, pin order
and cycle behaviour at the ports stay release 4.1's, the port budgets keep
their nanoseconds, and one database is signed off at 833 ps and at 909 ps. The
flow closes at 833 ps; the 1.1 GHz grade then holds with 76 ps more in every
stage.

Where release 4.0 stood
~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0's final database (the third clean build, commit 7d576fa), timed by
sign-off at 833 ps on its own extraction, misses setup at SS by 37.7 ps on 37
of 26,476 endpoints, and meets it at TT and FF (run record grade-plan). Below
the 15 ps margin lie 51 endpoints at SS and none at TT or FF. Sorted by class
(``make grade-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below 15 ps / below 0
     - Worst
     - Worst path, cells and wires
     - Cause
   * - Sorter CM (``merged``)
     - 3 / 3
     - -37.7 ps
     - ``p1_address`` to ``merged[1]``, 658 / 22 ps, 15 levels
     - Merge-group compare and count, all LVT: release 4.0's repair stopped
       at 909 ps
   * - P1 lane clock-gate enables (``u_agen``)
     - 14 / 10
     - -36.7 ps
     - ``p0_irregular`` to a gate copy, 535 / 94 ps, 9 levels
     - The gates share the enable net of the lanes' 1,130 load enables: four
       buffer levels before the gate
   * - Port: ``seq_mode`` to the P0 gates
     - 16 / 16
     - -34.8 ps
     - ``seq_mode[1]`` to ``g_input_lane[0]``'s gate, 152 / 55 ps, 6 levels
     - The enable comes from the mode ports, 450 ps after the mean arrival,
       and the gate's clock leads its registers by up to 120 ps
   * - Register-block counters
     - 11 / 7
     - -34.2 ps
     - ``p0_fast`` to ``linear_count[31]``, 687 / 40 ps, 15 levels
     - 32-bit increments, with cells that the Vt step had put on RVT at
       909 ps
   * - P1 payload (``forward_in``)
     - 6 / 1
     - -5.4 ps
     - ``p0_irregular`` to ``forward_in[893]``, 581 / 136 ps, 9 levels
     - The same shared load enable
   * - Port: ``seq_stride`` to ``stall_q``
     - 1 / 0
     - +3.6 ps
     - 254 / 26 ps, 5 levels
     - Stall decision at the sequencer budget

No SRAM input or output, and no path of the sorter's round-select loop, lies
below the margin at 833 ps. Cells carry 73 to 97% of each worst path, so the
causes are logic depth, fanout and Vt, not the floorplan.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

* At SS, after 27 ps of uncertainty, a clock-to-output of 70 to 120 ps and a
  setup of 20 to 30 ps, 660 to 720 ps are left per stage, 76 ps less than at
  909 ps. SRAM stages keep the SRAM's 218 ps clock-to-output at 10% derate.
* PE ports: 833 - 360 = 473 ps inside, about 400 ps after the port buffer,
  uncertainty and setup, for P0 (one buffer) and for R3 to ``pe_rdata``.
* Sequencer ports: 833 - 450 = 383 ps, about 330 ps for the take and stall
  decision next to the pins. No clock-gate enable may sit on this path. The
  take now also feeds the 16 P1 enable copies (below), which lie by lane
  across the die, so the path from ``seq_mode`` to the farthest copy carries
  up to 145 um of wire, as ``stall_q`` and the P0 flags do.
* Clock-gate enables: the gate's clock leads its registers' by the gate and
  leaf stages and by the branch's place in the balancing, up to 120 ps at SS
  in release 4.0, and the ICG's setup is 40 to 60 ps. An enable must
  therefore settle up to 180 ps before its registers' clock edge.

Fixes, each at its cause
~~~~~~~~~~~~~~~~~~~~~~~~

* Constraints and flow: the SDC takes the core period from ``CLK_PERIOD``
  (833 or 909), synthesis maps for 833 ps, and every repair works at 833 ps,
  so the Vt swap to SLVT and sizing reach the sorter's and the counters' paths,
  and the Vt step leaves on RVT only cells that keep 250 ps at 833 ps.
  Synthesis alone moved little: ABC's own delay went from 744 to 717 ps at a
  700 ps target, with the same area, and other adder networks gave the same.
* P1 lane enables (logic, no stage moved): each lane gets two copies of the
  P1 enable, one register for its clock gate and one for its load enables,
  kept apart in synthesis (16 flip-flops). Each net then stays within its
  lane. The enable is the registered take, as ``p0_fast | p0_irregular`` was.
* P0 gates (clock-gate enable timing): the P0 lane and descriptor gates open
  in every cycle that the array is not stalled, from ``stall_q`` and the reset
  register alone, instead of on a take. What they load is read only in the
  cycle after a take, so no port sees a change, and the mode ports no longer
  reach a gate. About 1,160 flip-flops then clock in idle cycles too. The
  workload has 64 idle cycles of 3,639, so its power hardly shows this. We
  estimate about 2 mW per block at 1.2 GHz while the array is idle (about
  1.5 fJ per flip-flop and cycle for the clock pins, gate copies and leaves),
  and more where idle lanes change; this was not measured.
* SRAM clocks: no SRAM path lies below the margin at 833 ps, so the SRAM
  gates stay where the tree stage hangs them. Their lead at FF stays short of
  the 50 ps aimed at, because every gate already hangs on the earliest node
  that the tree allows (a second-level node, about 106 ps at FF), and the 60
  to 90 um of wire from it to the SRAM row, shared by four gates, costs about
  35 ps. A trial that charged a tap 0.2 ps per um instead of 0.5 chose the
  same nodes. A lead of 50 ps needs a branch of its own from the root, which
  the plan keeps free of side loads; the SRAMs' input hold is met by hold
  buffers instead.
* Spares: the groups also cover the places where the tree stage puts the port
  buffers and the SRAM gates, which release 4.0 laid after the spares (32
  cells up to 38.6 um from a group). Each is taken at the nearest row point
  to its pin or to its edge point 3 um outside the SRAM.
* No stage boundary, floorplan, pin or port cycle moves. The bench and traces
  run unchanged.

Estimates
~~~~~~~~~

* SLVT: release 4.0 had 1.6% of instances on SLVT; the repair at 833 ps is
  expected to take it to 3 to 6%, against the 25% limit.
* Power on the workload at TT: release 4.1's 98.1 mW scales with the clock to
  107 mW at 1.2 GHz; with the P0 gates' idle cycles and the SLVT leakage,
  about 108 mW against 114.9 mW, and about 99 mW at 1.1 GHz against 105.3 mW.
* Cell area: release 4.1's 8,736 um2, plus about 60 um2 of repair, the 16
  enable copies and about 10 um2 of spare groups that now also cover the
  tree stage's cells, about 8,810 um2 against 8,876 um2.
* Static IR drop: release 4.1's 1.36% at 6 mW per SRAM grows by the access
  rate to about 1.5% at 6.6 mW.

Derived technology
------------------

``make tech`` derives the seven-layer technology from the installed kit. It
removes M8, M9, V7 and V8 and every via and rule that names them from the
technology LEF, the track and RC scripts and the extraction rules, and leaves
every other definition byte for byte as the kit has it. V9 and the pad layer,
which sit on M9 and have nothing to land on, go with them. With V9 left in, it
lies directly over M7 and the detailed router fails as soon as a signal uses
M7. The derived files are compared with the kit's in the script itself.
