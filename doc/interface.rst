Kimolos-SMEM interface
======================

This note gives what is seen at the ports and registers of ``smem``. It is the
contract for the RTL, the reference model and the testbench.

Conventions
-----------

* Cycle *n* of a clock is the period that begins with its rising edge *n*.
  An input driven during cycle *n* is sampled at edge *n+1*. An output that a
  register loads at edge *m* is seen during cycle *m*.
* Ports are packed vectors. Lane *p* of a lane port of width *W* occupies bits
  ``[W*p+W-1 : W*p]``.
* Address arithmetic is modulo 2048. Bank is ``A[2:0]``, row is ``A[10:3]``.
* ``RETURN_DEPTH`` is the number of return-buffer entries (parameter, 1 to 4,
  set to 2).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz or 1.1 GHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, held at least 4 ``clk`` cycles
   * - ``pe_valid``
     - in
     - 8
     - ``clk``
     - Lane *p* takes part in the vector
   * - ``pe_store``
     - in
     - 8
     - ``clk``
     - 1 for a store, 0 for a load
   * - ``pe_addr``
     - in
     - 8 x 11
     - ``clk``
     - Element index of lane *p*, read in indexed mode only
   * - ``pe_wdata``
     - in
     - 8 x 128
     - ``clk``
     - Store data
   * - ``seq_mode``
     - in
     - 2
     - ``clk``
     - 0 idle, 1 linear, 2 indexed, 3 reserved
   * - ``seq_base``
     - in
     - 11
     - ``clk``
     - Descriptor base
   * - ``seq_offset``
     - in
     - 11
     - ``clk``
     - Descriptor offset
   * - ``seq_stride``
     - in
     - 11
     - ``clk``
     - Lane stride, linear mode only
   * - ``seq_stall``
     - out
     - 1
     - ``clk``
     - The vector presented in this cycle is not taken
   * - ``pe_rdata``
     - out
     - 8 x 128
     - ``clk``
     - Load data, zero in every lane whose ``pe_rvalid`` bit is low
   * - ``pe_rvalid``
     - out
     - 8
     - ``clk``
     - Lane *p* has a load result on ``pe_rdata`` in this cycle
   * - ``seq_rindexed``
     - out
     - 1
     - ``clk``
     - The results in this cycle belong to an irregular vector
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 100 MHz, asynchronous to ``clk``; runs during
       every register reset, and may stop once that reset has acted while no
       transfer is in progress
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low, held at least 4 ``reg_clk`` cycles
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address of the register
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL

Vector transfers
----------------

A vector is presented by driving ``seq_mode`` to 1 or 2 together with the
descriptor and the lane inputs. It is taken at the next rising edge when
``seq_stall`` is low in the cycle it is presented. While ``seq_stall`` is high
nothing is taken and every vector input is ignored. ``seq_mode`` of 0
presents nothing. ``seq_mode`` of 3 is ignored and increments the mode-error
counter once for each cycle in which it is presented with ``seq_stall`` low.

Lane addresses are computed from the descriptor:

.. list-table::
   :header-rows: 1

   * - Mode
     - Lane address
   * - linear (1)
     - ``A_p = seq_base + seq_offset + p * seq_stride``
   * - indexed (2)
     - ``A_p = seq_base + seq_offset + pe_addr[p]``

A lane with ``pe_valid`` low does nothing and returns no ``pe_rvalid``. A store
lane writes ``pe_wdata[p]`` to ``A_p``. A load lane returns the word at ``A_p``.

Linear vectors with an odd ``seq_stride`` take the fast path. Every other vector
(indexed, or linear with an even stride) is irregular and goes to the conflict
sorter.

Fast path
~~~~~~~~~

A fast-path vector presented in cycle *n* and taken at edge *n+1* shows its load
results in cycle *n+9*: ``pe_rvalid[p]`` is high for each valid load lane and
``seq_rindexed`` is low. The linear load latency *L* is therefore 9 cycles.
Fast-path vectors never raise ``seq_stall`` and can be presented in every
cycle. A vector with no valid load lane shows nothing.

Irregular vectors
~~~~~~~~~~~~~~~~~

An irregular vector taken at edge *a* raises ``seq_stall`` from cycle *a* on.
Inside, it is split into rounds that the forward network passes in one cycle
each. The result is exactly that of performing its valid lanes one at a time in
lane order, lane 0 first:

* a load returns the last value stored to its address by a lower lane of the
  same vector, else the memory's value before the vector;
* of several stores to one address, the highest lane's data remains.

All load results of an irregular vector are shown in one cycle, with
``pe_rvalid`` set for every valid load lane and ``seq_rindexed`` high. A vector
with no valid load lane shows nothing and never raises ``seq_rindexed``.

The timing of an irregular vector is fixed by the sorter rules in the plan
(section Conflict sorter). For a vector taken at edge *a* whose first round is
issued without waiting for a return-buffer entry and which needs *R* rounds:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``seq_stall`` high
     - *a* to *a* + max(*R*, 2)
   * - ``seq_stall`` low again, the next vector can be taken
     - *a* + max(*R*, 2) + 1
   * - results shown
     - *a* + *R* + 9

Each cycle spent waiting for a free return-buffer entry adds one cycle to every
row above. Once a vector holds an entry, its rounds issue in consecutive
cycles.

Ordering
~~~~~~~~

Vectors are performed in the order they are taken, and their results are shown
in that order. A load sees every store of every earlier vector. Results of
consecutive vectors may appear in consecutive cycles.

Several blocks on one sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The array sequencer broadcasts one descriptor to the eight clusters, and each
block takes it on its own ``seq_stall``. After an irregular vector the stalls
fall in different cycles, because the round count depends on each cluster's
lane addresses. A block whose stall has fallen takes whatever is presented, so
a sequencer that simply holds the next vector while any stall is high makes the
early blocks take it once per cycle until the last stall falls.

The sequencer must therefore follow this rule: it presents a vector
(``seq_mode`` 1, 2 or 3) in a cycle only when every block's ``seq_stall`` was
low in the cycle before, and drives ``seq_mode`` to 0 otherwise. A vector that
is not taken is presented again, unchanged, in the first cycle that the rule
allows.

The rule is safe because, outside reset, a block's stall rises only in the
cycle after it takes an irregular vector, and every block takes the same
vector. In that cycle (*a* in the table above) every stall is high, so the
vector presented there is refused by all blocks alike. Behind such a sequencer
the next vector is presented in cycle *a* + max(*R*, 2) + 2, one cycle later
than the table allows, so a stream of one-round vectors runs at five cycles per
vector instead of four. Fast-path vectors are unaffected.

Each block synchronizes ``rst_n`` on its own, so blocks can leave reset in
different cycles, which the rule covers like any other stall. Around the
assertion of a reset, a vector can be taken by some blocks and not by others,
just as a single block may or may not perform the vectors in flight. The array
therefore resets its sequencer together with the blocks.

A sequencer without the rule also fails when two blocks fall out of step: each
then stalls in a different cycle, and no cycle may come in which all stalls
are low.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - loads and stores to one address in one vector
     - as if performed in lane order (load sees the stores of lower lanes only)
   * - eight stores to one address
     - lane 7's data remains; 8 rounds
   * - loads of one address with no store between them in lane order
     - merged: one SRAM read, the result broadcast to every merged lane
   * - load, store, load, load on one address (lanes 0 to 3)
     - lanes 2 and 3 merge, 3 rounds, 1 merged load
   * - stride 1024 (even lanes on one address, odd lanes on another, one bank)
     - 2 rounds, 6 merged loads
   * - stride 4, all loads
     - 4 rounds
   * - all lanes invalid, indexed or even stride
     - 0 rounds, stall ends as for a one-round vector
   * - linear then irregular, irregular then linear, in consecutive taken cycles
     - performed and shown in taken order
   * - a fast-path load of an address stored by the previous vector
     - sees the stored data

Round counts for other cases follow from the round-select rule in the plan.

Reset behaviour
---------------

Each reset pin is synchronized by two flip-flops in its own domain. The
synchronized reset acts synchronously. If edge *k* is the first rising edge of
the domain's clock at which its reset pin is sampled low, the synchronized
reset is asserted from cycle *k+1* and the domain's registers clear at edge
*k+2*. If edge *m* is the first rising edge at which the pin is sampled high
again, the synchronized reset is released in cycle *m+1*.

Core domain (``rst_n``):

* ``seq_stall`` is high in every cycle in which the synchronized reset is
  asserted. The first vector taken after reset is the one presented in cycle
  *m+1*, at edge *m+2*.
* Pipeline valid bits, the sorter, return-buffer entries, counters,
  ``PEAK_ENTRIES`` and the control register clear. ``pe_rvalid`` and ``seq_rindexed`` are low from cycle
  *k+2* until new results arrive. SRAM contents are kept.
* Every vector whose results are due by cycle *k+1* is fully performed and its
  results are shown. No result is shown from cycle *k+2* until new vectors
  deliver. A fast-path vector still in flight at edge *k+2* has been performed
  wholly or not at all. An irregular vector still in flight may have performed
  any leading set of its rounds, so several stores to one address can leave an
  earlier lane's data.
* A register transfer in progress is not repeated or torn. The core performs
  its access at the first edge after the reset is released if it had not done
  so before; the access then reads or writes the registers as cleared.

Register domain (``reg_rst_n``):

* ``reg_ack`` is low in every cycle in which the synchronized reset is
  asserted, and ``reg_req`` is ignored. The first request taken after reset is
  one that is high at edge *m+2*.
* A write that the core had already seen may have taken effect.

At power-up and when leaving scan shift, both resets are applied. ``rst_n``
must then stay low until ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles,
with ``reg_clk`` running, and every register holds its reset value.

Register port
-------------

A transfer follows the four-phase protocol on ``reg_clk``:

#. The master raises ``reg_req`` with ``reg_addr``, ``reg_write`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the
   same cycle until ``reg_req`` falls.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``. The next transfer may start in the cycle after.

Address, direction and write data must stay stable from the cycle ``reg_req``
rises until ``reg_ack`` is seen high. ``reg_ack`` rises between 4 and 6
``reg_clk`` cycles after ``reg_req`` (with ``clk`` at 1.1 or 1.2 GHz) and falls as many
cycles after ``reg_req`` falls. The access is performed in the core domain once
per transfer.

Registers
~~~~~~~~~

Addresses are byte addresses. An address not listed reads 0 and ignores
writes. Writes to read-only registers are ignored. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x534D03\ *dd*
     - [31:16] 0x534D, [15:8] revision 0x03, [7:0] ``RETURN_DEPTH``
       (0x534D0302 at ``RETURN_DEPTH`` 2)
   * - 0x04
     - ``CTRL``
     - RW
     - 0x1
     - [0] counter enable, [1] counter clear, [2] clock gates forced on,
       [3] reads of ``PEAK_ENTRIES`` clear it
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0
     - [0] sorter busy, [1] ``seq_stall``, [6:4] entries in use
   * - 0x10
     - ``LINEAR_COUNT``
     - RO
     - 0
     - Fast-path vectors taken
   * - 0x14
     - ``IRREGULAR_COUNT``
     - RO
     - 0
     - Irregular vectors taken
   * - 0x18
     - ``ROUND_COUNT``
     - RO
     - 0
     - Rounds issued by the sorter
   * - 0x1C
     - ``MERGE_COUNT``
     - RO
     - 0
     - Load lanes merged into another lane's read
   * - 0x20
     - ``STALL_COUNT``
     - RO
     - 0
     - Cycles with ``seq_stall`` high outside reset
   * - 0x24
     - ``ERROR_COUNT``
     - RO
     - 0
     - Cycles in which reserved mode 3 was presented with ``seq_stall`` low
   * - 0x28
     - ``PEAK_ENTRIES``
     - RO
     - 0
     - [2:0] most return-buffer entries in use at once, [31:3] 0

Counters are 32 bits wide, wrap, and count only while ``CTRL[0]`` is 1. Writing
``CTRL`` with bit 1 set clears every counter at the access. Bit 1 always reads
0. ``CTRL[2]`` holds every functional clock gate open. ``CTRL[3]`` is described
under Clearing reads below. Each counter is updated one edge after its event: a
vector after the edge it is taken, a round after the edge it is registered in
RND, merged loads after the edge the sorter takes the vector, a stall cycle
after the cycle, a reserved mode cycle after the edge that follows it, as a
vector taken there. A counter value read over the port is
sampled by the core when it performs the access.

``STATUS[0]`` is high while the sorter has pending leaders, so a vector with no
valid lane never shows it. ``STATUS[6:4]`` counts
return-buffer entries taken and not yet delivered. In cycle *n* it counts the
entries taken at edge *n* or earlier and not freed at edge *n* or earlier. An
entry is taken at the edge its vector's first round is registered in RND and
freed at the edge its results are shown (plan, Return buffer and delivery).

Peak entries
~~~~~~~~~~~~

``PEAK_ENTRIES`` follows the counters' rules. At edge *n+1* it loads the larger
of its value and the ``STATUS[6:4]`` count of cycle *n*, when ``CTRL[0]`` is 1
in cycle *n* and no clear is performed in cycle *n*. Otherwise it holds, except
that a clear, a clearing read or the core reset sets it to 0. So in cycle *n* it
holds the most entries in use in any one counted cycle from the last clear to
cycle *n-1*. The outcomes where events meet are these:

* A clear performed in cycle *c* (a ``CTRL`` write with bit 1 set) sets it to 0
  at edge *c+1*, whatever the entries do in cycle *c*. Cycle *c* is not
  counted, even with counting on, and cycle *c+1* is judged with the ``CTRL[0]``
  just written.
* A ``CTRL`` write performed in cycle *c* that switches counting on or off
  takes effect from cycle *c+1*, so cycle *c* is judged with the old
  ``CTRL[0]``.
* An entry taken at edge *n* counts in cycle *n* and shows in ``PEAK_ENTRIES``
  from cycle *n+1*. An entry freed at edge *n* no longer counts in cycle *n*.
* A read performed in cycle *c* returns the value held in cycle *c*. A larger
  count in cycle *c* shows only in a later read, unless the read clears.
* The core reset clears it at edge *k+2* and holds it at 0 while the
  synchronized reset is asserted. Counting is on after reset, and cycle *m+1*
  is the first cycle counted, in which no entry is in use. A read performed in
  cycle *m+1* returns 0.
* A register-domain reset alone leaves it unchanged.

In one block the count never exceeds 2, at any depth. A vector taken at edge
*a* takes its entry at edge *a+3* and frees it at edge *a+R+9*, so the entry
counts in cycles *a+3* to *a+R+8*. The third vector is taken at edge
*a+R+6* at the earliest, so its entry is taken at edge *a+R+9* at the earliest,
where the first one is freed and no longer counts. At depth 2 that take must
wait one edge, which costs the half cycle per vector in the depth table of the
plan, while at depth 3 it does not. ``PEAK_ENTRIES[2]`` therefore always reads
0, and a peak of 2 shows that two entries were in use at once, not whether a
third one was wanted.

The register came in as ECO 1 on release 3.0, a metal change on that
release's routed database (release 3.1), together with revision 0x02 in
``ID[15:8]`` (0x534D0203 at ``RETURN_DEPTH`` 3). It is in the RTL from release
4.0, which keeps revision 0x02, since its function is release 3.1's.
``STATUS[6:4]`` is sampled only when the core performs an access, and a
register transfer takes 4 to 6 ``reg_clk`` cycles each way, 90 to 130 core
cycles, against 4 to 5 cycles for an indexed vector. Software therefore cannot
tell from ``STATUS`` how many entries a workload keeps in use, and the peak
gives that figure.

Clearing reads
~~~~~~~~~~~~~~

With ``CTRL[3]`` at 1, a read of ``PEAK_ENTRIES`` clears it. A read performed in
cycle *c* returns the value held in cycle *c*, and the register is 0 at edge
*c+1*, as after a clear. Cycle *c* is not counted, whatever the entries do in
it and whether counting is on or off, and cycle *c+1* is the first cycle
counted again. Software can then take the peak of each interval in one
transfer, without the ``CTRL`` write that would also clear the six counters.
With ``CTRL[3]`` at 0 the block behaves as release 4.0.

Only a read of address 0x28 clears. Writes to ``PEAK_ENTRIES`` are still
ignored, reads of other addresses leave it, and a clearing read leaves the
counters alone. The outcomes where events meet are these:

* A clearing read in a cycle whose count would raise the peak returns the
  value held before that cycle, and that count is lost. With one entry in use
  before and after cycle *c* and two in cycle *c* alone, for example, the read
  returns 1 and the next read returns 1.
* A clearing read with ``CTRL[0]`` at 0 returns the value held and leaves 0,
  which stays until counting is switched on again.
* A ``CTRL`` write performed in cycle *c* with bits 1 and 3 set clears the
  counters and ``PEAK_ENTRIES`` at edge *c+1* and sets ``CTRL[3]`` from cycle
  *c+1*. The next read of ``PEAK_ENTRIES`` returns the peak of the cycles from
  *c+1* on and clears it.
* A ``CTRL`` write performed in cycle *c* that sets or clears bit 3 takes
  effect from cycle *c+1*. The next access is at least one transfer later, so
  the next read of ``PEAK_ENTRIES`` always follows the new bit: it clears after
  a write that set the bit and leaves the value after one that cleared it.
  Without bit 1 the write itself does not change ``PEAK_ENTRIES``.
* The core reset sets ``CTRL`` to 0x1, with bit 3 at 0, and clears
  ``PEAK_ENTRIES``. An access performed in cycle *m+1* sees that state: a read
  of ``CTRL`` returns 0x1, a read of ``PEAK_ENTRIES`` returns 0, and a ``CTRL``
  write that sets bit 3 makes the reads after it clearing ones.
* A register-domain reset alone leaves ``CTRL[3]`` and ``PEAK_ENTRIES`` as
  they are. A clearing read raised in cycle *m+1* of that reset returns the
  value held and clears it.
* A clearing read that the core had already performed when a register-domain
  reset cut its transfer has cleared the register, and the value it read is
  lost. A request still high at edge *m+2* is taken again (section Reset
  behaviour), so the core reads a second time and the master receives the peak
  counted since the first read.

``CTRL[3]`` came in as ECO 2 on release 4.0's routed database (release 4.1),
together with revision 0x03 in ``ID[15:8]`` (0x534D0303 at ``RETURN_DEPTH``
3), made in metal alone from the spare cells that release 4.0 carries. From
release 5.0 on, clearing reads are in the RTL, and ``ID`` keeps revision 0x03.

Scan
----

In functional operation ``scan_en`` is 0. With ``scan_en`` high, every clock
gate is open and the scan chains shift from ``scan_in[c]`` to ``scan_out[c]``
at 100 MHz on both clocks. The chains are inserted by the implementation flow,
and their order is given with the netlist.
