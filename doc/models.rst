Protocol models
===============

Two parts of the block keep state that requests can meet on, and we checked both
in Murphi before their RTL. The register handshake crosses between ``reg_clk``
and ``clk`` with a reset on each side. The sorter pipeline reads its own tables
(pending set, entries) and writes them later. ``make model`` builds both models
with rumur under ``build/model/`` and fails if any run fails. It runs outside
CI and takes about five minutes with compilation.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (15 threads)
   * - ``smem_handshake``
     - one master, at least 2 ``clk`` edges per ``reg_clk`` cycle
     - 115,753
     - 1 s
   * - ``smem_sorter_depth1``
     - 3 lanes, 2 banks, 2 rows, one entry, full F1 to R3 line
     - 6,741,200
     - 157 s
   * - ``smem_sorter_depth2``
     - as above, two entries, F1 to R2 cut to three places
     - 5,393,520
     - 120 s

The models have not changed since commit 707eba6. ``make model`` was run again
at commit 53e236a, with rumur 2025.02.02 and the physical flow running beside
it. All three runs passed with the same state counts, in 0 s, 173 s and 134 s.

Register handshake
------------------

The model holds the master, the ``reg_clk`` request register (forced low in
reset), the two-flop synchronizers in both directions, the core access with
its acknowledge flop and read-data hold register, the delayed acknowledge and
the ``reg_rdata`` register. The two clocks step independently. A synchronizer
takes its input at each edge of its own clock, except that a level that changed
at the last edge of the other clock may be taken one cycle late. Either reset
can be asserted or released at any edge of its clock, with at least four cycles
of synchronized reset.

Each transfer puts a number (modulo 3) on ``reg_addr`` and ``reg_wdata``, and
the access records which number it performed. Direction does not change the
handshake, so every transfer is checked as a read.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Once per transfer
     - an access repeats, or ``reg_ack`` is seen for a transfer not performed
   * - Read data
     - ``reg_rdata`` belongs to another access, or changes while ``reg_ack`` is
       high
   * - Unexpected message
     - ``reg_ack`` rises with no request, or falls while ``reg_req`` is high
   * - Qualified data
     - the core samples the address, or ``reg_clk`` samples the hold register,
       in the cycle it changes
   * - Timing
     - a transfer without reset sees ``reg_ack`` rise or fall outside 4 to 6
       cycles
   * - Progress
     - a wait lasts 8 ``reg_clk`` cycles with neither reset asserted

The model leaves out the register contents and counters, the reset
synchronizers themselves (each reset is its synchronized level) and scan.

Sorter pipeline
---------------

The model steps P0, P1, CM, RND and the line from F1 to R3 once per ``clk``
edge, with the merge groups, conflict matrix, pending set, round select, stall
register, entry allocation and return-buffer entries as the plan gives them.
The environment presents any vector while ``seq_stall`` is low and nothing
while it is high, which is the same as holding one vector.

* Fast-path vectors are linear, stride 1, at any base, either all loads or all
  stores.
* Irregular vectors give each lane no request, a load or a store at any of the
  four addresses.
* Store data is 0 or 1, chosen per lane. Two values find any load that returns
  the wrong store, since the choice can make the two stores differ.

Lanes are chosen where the design first reads them, at CM for an irregular
vector and at F1 for a fast one. Vectors reach those points in the order they
were taken, so the lane-order reference runs there and fills in the expected
loads.

Banks are accessed, and results checked, as a round or vector enters F1. From
F1 to R3 everything moves in order at a fixed latency, so the model keeps only
the time at which R3 frees an entry. The line is six places (F1 to R2), as in
the plan, so that an entry taken at RND frees seven edges later.

We scaled the link rule from a 4x4 omega network with banks 0 and 1 on its
first two outputs. Lanes of equal parity (0 and 2) share a first-stage link,
and lanes to one bank share the second-stage link. Unlike a plain bank
comparison, this gives groups that conflict through a member lane and lanes
that conflict on a different bank, so the "any lane of either group" part of
the rule is exercised.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Data
     - a fast or irregular load differs from lane-order execution of every
       vector taken, or memory differs from it when the pipeline is empty
   * - Network
     - two lanes of different groups in a round share a link, or one bank is
       accessed twice
   * - Order and slots
     - a fast vector and a round meet at F1, P1 or CM is overwritten while its
       vector has rounds left, or a vector is taken behind an irregular one
       before it leaves P1
   * - Entries
     - a busy entry has other than one owner (sorter, last round in RND, or
       the line), a free entry has any, or a round writes a free entry
   * - Delivery
     - a load lane of an irregular vector is neither in its last round nor in
       its entry
   * - Deadlock
     - the only next state is the same state (stuttering), for example a stall
       that never falls

Since every result leaves F1 in the order vectors were taken and moves to R3
at one latency, delivery order follows from the F1 checks. A collision in an
output slot would first be a collision at F1.

The model leaves out resets, the counters and ``STATUS``, the fast-path switch
settings and the cycle numbers of the interface note. At ``RETURN_DEPTH`` 2,
the value now set, the F1 to R2 line is cut to three places to stay within five
minutes, so both entries are in use at once but no vector waits for one.
Waiting for an entry is covered at depth 1, where the full line is kept. Depths
3 and 4 are not run.

Findings
--------

The sorter model passed the plan's rules as written at both depths. The
handshake model failed three times against the plan's first wording, and the
rules below now stand in the model. Each case is a bench test.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Case
     - What went wrong
     - Resulting rule
   * - A read is taken and seen by the core, which enters reset before the
       access. The register reset is then asserted, the master drives a new
       address and ``reg_req`` in its reset, and the core reset ends while the
       core still sees the old request.
     - The core performs the old request on an address that is changing. After
       the register reset it performs the new transfer again.
     - ``reg_addr``, ``reg_write`` and ``reg_wdata`` are registered in
       ``reg_clk`` when a request is taken and kept through the register reset.
       The core reads only these registers.
   * - The core acknowledges, then a core reset is held while the register
       reset is asserted and released.
     - With the acknowledge flop frozen in reset, ``reg_ack`` rises after the
       register reset with no request.
     - The acknowledge flop follows a falling request in core reset as well.
       Only the access is held off.
   * - The core acknowledges just before a register reset, and the
       synchronizer takes it one cycle late. The synchronized reset lasts three
       cycles (a four-cycle pulse on ``reg_rst_n`` can give three when its first
       sample resolves high). The master requests in the first cycle after.
     - ``reg_ack`` rises from the old acknowledge. The new transfer is counted
       done without an access and returns the old read data.
     - The acknowledge synchronizer and the delay flop are cleared by the
       register reset, besides ``reg_ack`` being gated. The model then passes
       with a one-cycle reset.
   * - A core reset in the middle of a transfer, with the acknowledge flop
       cleared by it.
     - The access is performed twice (the review's case, reproduced).
     - As the plan states, the core-side handshake flops ignore the core reset.
   * - One ``clk`` edge per ``reg_clk`` cycle.
     - ``reg_ack`` rises 7 cycles after ``reg_req``.
     - The 4 to 6 cycle window needs ``clk`` at least twice ``reg_clk``. It is
       11 times in ``func``.

We also broke single sorter rules to be sure each check can fail. Each broken
rule failed within seconds at depth 1, which makes these good directed bench
cases.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Check that failed
   * - Round select ignores conflicts
     - one bank accessed twice in a round
   * - A load merges across a store to its address
     - irregular load returns wrong data
   * - Conflicts judged on leaders only, not member lanes
     - two groups share a link in a round
   * - Stall released without the one-round test on the pending set
     - P1 overwritten while its rounds are pending
   * - Stall ignores an irregular vector just arrived in P1
     - P1 overwritten while its rounds are pending

Decisions
---------

These points were not stated in the specification and had to be fixed to
write the models.

* The stall rule's "P1 holds an irregular vector" means a vector that has just
  arrived in P1 and is not yet in CM. P1 keeps the payload until the last round
  enters F1, but counting that would hold the stall one cycle past the
  interface note's table.
* The sorter holds a vector from CM until its last round is registered in RND.
  A vector with no valid lane is held for one cycle in CM.
* A vector with loads takes the lowest free entry. Its last round carries the
  entry number even when it receives no lane, and delivers the whole vector
  from the entry in its own R3 slot.
* Which lanes are shown at delivery comes from the P1 payload with the last
  round, so ``pe_rvalid`` covers every valid load lane.
* In the handshake, a master in reset may drive any ``reg_req``, address and
  data. It abandons its transfer when the synchronized reset is asserted.
