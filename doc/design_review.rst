Design review findings
======================

Before design work the plan was read by reviewers who had no part in it,
working from the requirements and the plan only. They worked concrete cases
through it. Findings 1 to 10 were fixed in the plan
before the RTL was written. Finding 11 came from a second reading of the plan
against the requirements after the RTL existed, and was settled in the
specification. The last column names the test or run that covers
it: bench runs by their ``+test`` name, model tests by their pytest module, and
implementation runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A plain second omega network as the return path blocks rounds that the
       forward network passes. Stride 4, all loads, took 7 rounds instead of 4,
       and only 1.9% of eight-bank permutations passed in one round.
     - serious
     - The return network is the forward module wired as its mirror (bank
       rev(*k*) on input *k*, lane rev(*k*) on output *k*). Conflicts are judged
       on forward links only. Return stage 1 sits in the channel of its bank
       pair.
     - ``irregular`` (stride 4: 4 rounds, bit-reversed banks: 2 rounds, checked
       against ``ROUND_COUNT``), ``sorter``; model test of all 4,096 one-round
       permutations and the 32 odd-stride cases
   * - 2
     - The stall held the sorter for the whole vector, so more return-buffer
       entries bought no rate.
     - serious
     - Early stall release on the pending set, entries held from the first
       round to delivery, rates derived per depth.
     - ``workload`` prints ``indexed_cycles_per_vector``; ``make rate`` runs the
       same stream at depths 1 to 4, in one block and in the two-block bench
       (record in ``runs/``)
   * - 3
     - A core reset during a register transfer repeated the access and changed
       ``reg_rdata`` while ``reg_ack`` was high.
     - serious
     - Core-side handshake flops follow the handshake and ignore the core
       reset, the access is held off during reset, ``reg_rdata`` is a
       ``reg_clk`` register loaded as the acknowledge rises.
     - ``core_reset`` (reset in each phase of a read and a write transfer),
       ``reg_reset`` (the handshake cases found by the protocol model, each
       seen to fail with its fix taken out); Murphi handshake model
   * - 4
     - An irregular vector with no valid lane held ``seq_stall`` high for ever.
     - serious
     - Stall release judged on the pending set, so zero rounds end it.
     - ``irregular`` and ``modes`` (all lanes invalid, indexed and even
       stride); Murphi sorter model, deadlock check
   * - 5
     - A core reset could leave an irregular vector partly performed, outside
       the stated window.
     - moderate
     - The interface note states the rule by rounds: any leading set of rounds
       may have been performed.
     - ``core_reset`` checks memory against that rule after each reset
   * - 6
     - Loads of one address did not merge across a pending lane of another
       address in the same bank (stride 1024 took 8 rounds).
     - moderate
     - Merge groups are formed in the conflict-matrix stage, only leaders go
       forward, members get a return broadcast.
     - ``irregular`` (stride 1024: 2 rounds and 6 merged loads, stride 512: 4
       and 4, checked against ``ROUND_COUNT`` and ``MERGE_COUNT``)
   * - 7
     - Both ports took a transfer in the cycle their synchronized reset was
       asserted.
     - moderate
     - ``seq_stall`` and the ``reg_ack`` hold-off come from the reset
       synchronizer's output.
     - ``core_reset`` and ``reg_reset`` (a vector and a register request
       presented in every cycle around assertion and release)
   * - 8
     - Horizontal routing through the central SRAM columns overflowed.
     - serious
     - No M6 straps over the SRAM row, floorplans A and B compared at global
       route, the floorplan script reports demand against supply per cut.
     - Floorplan comparison record in ``runs/`` (no overflow in either);
       global and detailed route of floorplan B without overflow or router
       violation (record route-first)
   * - 9
     - Return stage 1 placed between banks *k* and *k+4* crowded the channels.
     - moderate
     - Resolved by finding 1. Channels are 24 um wide and the SRAMs are clocked
       early to cut hold buffers.
     - Placement density and global-route overflow per channel in the
       floorplan comparison record
   * - 10
     - The IR budget used 6 mW per SRAM, while sign-off adds 6 mW to the SRAM's
       own Liberty power.
     - moderate
     - Grid sized for about 13 mA per SRAM and at most 15 mV at any node.
     - Sign-off ``ir`` check per rail: 10.1 mV, 1.44% on the worst rail in
       the first whole run (record signoff-first)
   * - 11
     - One sequencer feeds eight blocks, each with its own ``seq_stall``. After
       an indexed store that takes eight rounds in one block and one round in
       another, the early block saw the held linear load presented with its
       own stall low and took it seven times. Blocks that fall out of step can
       also leave no cycle with every stall low.
     - serious
     - The sequencer presents a vector only after a cycle in which every stall
       was low, and drives ``seq_mode`` to 0 otherwise (interface, Several
       blocks on one sequencer). No RTL change; each irregular vector costs one
       cycle more in the array.
     - Model tests of two blocks with and without the rule; ``make
       check-array`` (two RTL blocks, the rule run passes at 5 cycles per
       vector, the run without the rule fails on the duplicate)

Release 4.0 plan: spare cells and clock tree
--------------------------------------------

The spare cells and the new ``clk`` tree added to the plan for release 4.0 got
the same review, with release 3.1's figures as the reference.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - ECO 1 made again from spares. Decomposed as the plan gives it (134
       cells), it needs 11 groups for its 31 NAND2 and 10 for its 10 OAI22.
       The register block's half-pitch grid over its box of about 110 x 18 um
       holds about 8 groups (two lines of four), and only 2 or 3 lie within
       20 um of x = 18 um, where half the cells sit. The rest comes from
       groups 40 to 95 um away, each hop an x1 gate driving a long wire, with
       about twice the gate levels of the original cells.
     - serious
     - Register-block groups hold three times the gates of a group, so
       the block's own groups give three groups' worth each. The record maps
       ECO 1 onto the placed spares and gives the groups used and the
       farthest distance.
     - The target check's spares rules, extended to count each cell type
       within 30 um of the register port against the ECO 1 mix
   * - 13
     - Spare ``clk`` flip-flops in the channel fill groups. F3, R1 and the
       bank registers hang on gate copies and the band's ungated leaves lie
       below y = 56 um, so a fill group near the north end of a channel is
       more than 30 um from any ungated leaf unless a few valid flip-flops
       happen to sit near it. The rule (nearest ungated leaf within 30 um)
       then has no answer. Where a leaf is found, the flip-flop joins it after
       the leaves are cut, so the leaf can exceed 24 registers and its 25 um
       span.
     - moderate
     - A spare flip-flop with no ungated leaf within 30 um gets a leaf
       of its own, balanced as a branch. Joining adds one register at most
       30 um from the leaf buffer, and the leaves are not cut again, because
       the flip-flops are alone in their groups; sign-off's clock slew at TT
       judges the result.
     - The target check's spares rules (leaf, distance and leaf span of each
       spare flip-flop) and own clock report on sign-off's extraction
   * - 14
     - ``reg_clk`` spares. With one in each register-block group there are
       about 8, not the two that the ``reg_clk`` tree is sized for. Its leaves
       lie near the west edge, so the spares at x = 54 to 112 um are 30 to
       90 um from them. Stitched by location, they land in ``clk`` chains,
       against the rule that no chain changes clock.
     - moderate
     - No change needed: only groups inside the register block's box get
       a ``reg_clk`` flip-flop (two in the trial placement), and stitching takes
       chains by each flip-flop's clock root, not its place. The plan now says
       both.
     - The target check's spares and chains rules and the scan shift
       simulation
   * - 15
     - SRAM clock lead. The SRAM gates reach their SRAMs at about 250 ps,
       below the 75th percentile, so the balancing rule as written delays them
       to it and the lead is lost. The lead was also matched to the SRAM's
       50 ps hold at SS, while hold is checked at FF, where the lead shrinks
       and the requirement is 55 ps (typical view plus 10%) plus 8 ps and
       OCV. About 1,100 SRAM input pins (8 x 138) then need hold delay,
       against 2,949 hold buffers in all in release 3.0.
     - serious
     - The SRAM gates are out of the balancing (they leave the tree
       before it and are hung after it), and the lead is set at FF, as the
       plan now states. Hold at FF into the SRAMs is left to the hold repair
       and to sign-off.
     - Sign-off hold at FF on the F3 to SRAM paths, own clock report on
       sign-off's extraction (SRAM clock pins against the register mean at SS
       and FF) and the hold-buffer count in the release 4.0 record
   * - 16
     - Port registers against the mean arrival *M*. The plan counts input
       hold from a register's early arrival and gets a tenth of the insertion
       delay. Sign-off counts the 0 ps minimum from *M* and the launch lies
       outside the block, so an input needs 1.05 *r* - *M* + 8 ps of path
       (*r* the capturing register's arrival), and an output needs *M* -
       0.95 *r* + 8 ps from clock-to-output and pin wire. Balancing lifts
       every early branch to the 75th percentile, which lies at or below *M*
       because the top quarter stays later. The R3 copies then launch early on
       about 1,030 outputs, a hold case the plan does not budget, and a P0
       copy in the top quarter keeps a lateness that nothing bounds or holds
       to 30 ps.
     - moderate
     - Port registers further than 15 ps from the mean at either corner
       move to a nearer leaf behind the same gate after balancing, as before.
       The plan's sentence on port hold stands as a rough guide; sign-off
       judges port hold and the 45.5 ps rule.
     - Sign-off's port budgets and port-register skew (45.5 ps) with hold at
       FF, and own clock report listing P0 and R3 arrivals against the mean
   * - 17
     - Branches later than the 75th percentile are never balanced, and the
       plan names them as the network stages in the channels. R1 in a channel
       then launches late by that spread into R2 in the middle band, a
       full-width crossing that had +26.7 ps of setup slack at SS in release
       3.1 with every branch balanced to the latest. The plan gives no figure
       for the spread.
     - moderate
     - Not changed in the plan: the quarter above the 75th percentile
       lies within about 25 ps of it in the trials. The record gives the
       spread on sign-off's extraction and sign-off judges setup at SS.
     - Own clock report on sign-off's extraction (arrival spread by branch)
       and sign-off setup at SS
   * - 18
     - The plan spends release 3.1's margin (257 um2, 7 mW) on the spares
       alone. The tree adds about 211 gate copies, a BUFx2 chain worth about
       53 ps in front of each of about 80 ungated leaves, BUFx2 cells on the
       other branches below the percentile, and SLVT leaves and nodes. All of
       them toggle every cycle, and wire that lay below a gate now lies above
       its copies. No clock-network power (5.71 mW at TT in release 3.1),
       cell area or hold-buffer count is given for the new tree.
     - moderate
     - The record gives clock-network power at TT, cell area and hold
       buffers against release 3.1. In the tree trials the clock network's
       power on OpenSTA's default activity was 8.1 mW against 8.3 mW for the
       release 3.x tree.
     - The release 4.0 record (clock-network power at TT, cell area and
       hold-buffer count against release 3.1)
   * - 19
     - A metal-only change can neither swap Vt nor resize, yet the timing
       budgets still let repair swap to SLVT and send cells with more than
       250 ps of slack to RVT after the ECO. Spare gates have no timed path,
       so by that rule they go to RVT. A cell moved to RVT on the base cannot
       return to LVT when a later change loads its net.
     - minor
     - The Vt step leaves dont_touch cells alone, so the spares stay
       LVT, and the plan says that a metal-only change closes timing with the
       cells as placed.
     - The target check's spares rules (Vt of each spare) and sign-off setup
       at SS in the change's own configuration
   * - 20
     - Eight chains and a ``reg_clk`` chain of its own do not add up. If the
       ``reg_clk`` chain is one of the eight, seven chains carry about 1,790
       flip-flops and one about 52, and shift takes about 14% longer than with
       eight balanced chains. The reorder after the tree changes chain ends,
       and the plan does not say that it keeps the rule that no chain ends on
       the first stage of a synchronizer.
     - minor
     - The plan now states seven ``clk`` chains of about 1,790 and one
       ``reg_clk`` chain, and that the reorder keeps each chain's last
       flip-flop. Balanced chains would shift 14% faster; the rule that no
       chain changes clock costs that, and shift timing has ample margin.
     - The target check's chains rules and the scan shift simulation through
       every chain
   * - 21
     - The clock pins sit at mid-height (y = 72 um), beside the west SRAM,
       whose keep-out starts at y = 56.6 um. An L that runs east first
       crosses the SRAM row, where M6 belongs to the buses and the buffer due
       at 100 um would fall inside the row. The trunk must go south first,
       and if floorplan B puts the west SRAM at the core edge, the strip there
       is only the core margin and the keep-out, with no row for the BUFx16f
       at the pin.
     - minor
     - The trunk runs south first, as the plan now says. Floorplan B
       leaves a strip of rows between the west die edge and the first SRAM's
       keep-out (x = 2.2 to 7.1 um), where the pin's buffer is placed.
     - The target check's pin-side rules and own clock report (trunk buffer
       sites, port net length)

Release 5.0 plan: 1.2 GHz speed grade
-------------------------------------

The plan's 1.2 GHz section and the RTL, constraint and tree-stage changes
behind it were read by a reviewer who had no part in them, with release 4.0's
timing at 833 ps (run record grade-plan) as the reference. The reviewer also
ran the bench of the 1.2 GHz configuration, the mutants, the two-block bench
and the four-state bench with every idle input unknown on a netlist
synthesized from the new RTL, and found no case where a port sees another
cycle behaviour.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A tap cost of 0.2 ps per um for the SRAM gates does not match the kit's
       clock wire, whose Elmore delay equals 0.2 ps per um only at about
       54 um. A gate could then hang on a node up to about 190 um away over
       the SRAM row, with a slow edge at the gate and less common path.
     - moderate
     - The cost stays at 0.5 ps per um. A trial at 0.2 chose the same nodes,
       because every SRAM gate already hangs on the earliest node the tree
       allows. The plan states the lead that results and why 50 ps is out of
       reach without a branch from the root.
     - Own clock report on sign-off's extraction (SRAM leads at SS and FF),
       sign-off hold at FF on the SRAM inputs and clock slew at TT
   * - 23
     - With the P0 gates open in every unstalled cycle, about 1,160
       flip-flops clock in idle cycles. The workload has only 64 idle cycles
       in 3,639, so its power does not show the cost, which is about 2 mW per
       block at 1.2 GHz while the array is idle.
     - moderate
     - The plan states the idle cost as an estimate that was not measured.
     - Not covered: no power run on an idle trace was made
   * - 24
     - The 16 P1 enable copies take the registered take, so they sit on the
       sequencer port path, and they lie by lane across the die. The path
       from ``seq_mode`` to the farthest copy shares the take with
       ``stall_q``, which had 3.6 ps to the margin.
     - moderate
     - The plan's budgets name this path. The copies keep the take as their
       input, and the path is judged by the setup classes of the new build.
     - ``make grade-classes`` on the final database (port classes at 833 and
       909 ps) and sign-off's port skew in the ``clocks`` check
   * - 25
     - Figures that do not follow: 660 ps per stage against 770 ps differ by
       more than the 76 ps between the periods; the gate lead of 60 to 80 ps
       against the table's 120 ps; 34 cells beyond the spare distance where
       release 4.0 had 32; the area estimate without the added spare groups.
     - minor
     - Recomputed in the plan, each from its source.
     - Run record grade-plan and the release record
   * - 26
     - The four-state bench drove idle lanes and the idle descriptor to known
       values, so it could not show the P0 registers taking up unknowns in
       idle cycles.
     - minor
     - The bench drives every idle lane and descriptor input unknown.
     - ``make xcheck`` on the final netlist
   * - 27
     - The scan budget came from an integer division (416 ps at 833 ps,
       against 416.5 ps for half the period).
     - minor
     - The SDC divides by 2.0.
     - Sign-off's ``sdc`` check of the scan ports at both grades
