Kimolos-SMEM integration
========================

``smem`` is one hard block, closed flat in ASAP7 on the seven-layer stack, and
the array places it eight times, once for each cluster. Its long south edge
faces the cluster's eight PEs and the sequencer bus, and its short west edge
carries the clocks, resets, register port and scan. What is seen at the ports
is specified in the interface note. Figures measured in a run stand only in the
table under Measured figures, with the run of each. Every other figure here
follows from the scripts and constraints and is fixed with the outline.

Outline and pins
----------------

The outline was fixed at RTL freeze (plan, RTL freeze and fixed outline). The
pin order and the strap positions below hold for the block placed R0, with its
south edge towards the PEs. A copy mirrored about its vertical axis would
reverse the lane order and bring the west pins to the east edge.

=======================================  ==========================================
Item                                     Value
=======================================  ==========================================
Die, origin at its lower left corner     289.44 x 144.72 um (41,888 um2)
Core                                     285.12 x 140.40 um, 2.16 um inside every die edge
South edge                               2,197 pins, M5 and M3 in turn, lane 0 at the west
West edge                                96 pins on M4 at a 0.96 um pitch
North and east edges                     no pins
Supply pins                              ``VDD`` and ``VSS`` straps on M7 (see Power)
Layers                                   M1 to M7, no signal pin above M5, no shape on
                                         M8, M9 or a via above M7
=======================================  ==========================================

Every signal pin sits on the die edge, 0.2 um deep and as wide as its layer's
default width, snapped to the nearest track. The order is written by
``flow/pins/make_pin_order.py`` into ``flow/pins/smem.pins``, one line per pin
with its edge and layer, south pins from west to east and west pins from south
to north. That file is the order of record, and CI fails when the placed pins
differ from it.

South pins are spread evenly over the core width, about 0.130 um apart. Each
lane *p* contributes 270 pins in this order: ``pe_valid[p]``, ``pe_store[p]``,
the 11 bits of its ``pe_addr`` field, ``pe_rvalid[p]``, then the 128 bits of
its ``pe_wdata`` and ``pe_rdata`` fields taken in pairs, so that each write
bit sits next to the read bit of the same index. The 37 sequencer pins sit
between lanes 3 and 4 in the order ``seq_mode``, ``seq_base``, ``seq_offset``,
``seq_stride``, ``seq_stall``, ``seq_rindexed``. The sequencer group has an odd
count, so lanes 0 to 3 begin on M5 and lanes 4 to 7 on M3.

=========================  ==================================
Group                      x on the south edge (um)
=========================  ==================================
Lanes 0, 1, 2, 3           from 2.16, 37.20, 72.24, 107.28
Sequencer                  142.32 to 147.12
Lanes 4, 5, 6, 7           from 147.12, 182.16, 217.20, 252.24
=========================  ==================================

From south to north the west edge holds ``scan_en``, the pairs ``scan_in[c]``,
``scan_out[c]`` for chains 0 to 7, ``reg_rdata``, ``rst_n``, ``clk``,
``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
``reg_addr`` and ``reg_wdata``. The list runs from y = 23.88 um to 115.08 um,
with ``clk`` at 71.88 um and ``reg_clk`` at 72.84 um.

Port timing across the boundary
-------------------------------

The budgets are those of the specification. What is left inside is the period
less the outside budget and the 27 ps of setup uncertainty. The PE budget
assumes that the PEs abut the south edge, so the wire outside is short.

=========================  ===========  ============  ============  ===========
Ports                      Clock        Outside, max  Outside, min  Left inside
=========================  ===========  ============  ============  ===========
``pe_*``                   ``clk``      360 ps        0 ps          522 ps
``seq_*``                  ``clk``      450 ps        0 ps          432 ps
``reg_*``                  ``reg_clk``  5 ns          0 ps          about 5 ns
every port, shift mode     its chain's  5 ns          0 ps          about 5 ns
=========================  ===========  ============  ============  ===========

At each corner the budgets count from the mean clock arrival at the block's
registers, not from the ``clk`` pin, and sign-off holds every register on a
port path near that arrival (table, Port registers from the mean arrival). The
PE and sequencer registers across the boundary must therefore be clocked at the
same arrival, so the array's tree treats the block's ``clk`` pin as a sink with
the block's insertion delay (table, Clock latency). The Liberty views carry
that delay for each corner. Any difference between the two arrivals comes out
of the 360 ps or 450 ps outside.

With the minimum delays at 0 ps, the block changes its outputs no earlier than
its mean clock arrival and expects its inputs to do the same. An array register
clocked later than that arrival needs hold margin of its own, which the chip
checks against the early models (see Timing models).

Every input, the clocks included, is timed with a ``BUFx2_ASAP7_75t_R`` driving
it, and every output with a 4 fF load. The array's drivers must be at least as
strong and its loads no larger.

Several blocks on one sequencer
-------------------------------

The sequencer broadcasts one descriptor to the eight blocks, and each block
takes it on its own ``seq_stall``. After an irregular vector the stalls fall in
different cycles, so the sequencer must follow the rule of the interface note
(interface, Several blocks on one sequencer):

* It presents a vector (``seq_mode`` 1, 2 or 3) only in a cycle after one in
  which every block's ``seq_stall`` was low, and drives ``seq_mode`` to 0
  otherwise.
* A vector that was not taken is presented again, unchanged, in the first
  cycle that the rule allows.
* The sequencer is reset together with the blocks.

Because the rule looks at the stalls of the cycle before, the sequencer can
register the eight ``seq_stall`` outputs at its inputs and combine them from
registers. The rule costs one cycle for each irregular vector. A stream of
one-round indexed vectors, such as the histogram updates of the workload, runs
one cycle per vector slower in the array than in one block alone (table,
Indexed rate), which makes five cycles instead of four. Fast-path vectors still
run at one per cycle. The two-block testbench (``make check-array``) passes
with the rule and fails a sequencer without it on a duplicate take.

Clocks and resets
-----------------

===========  ========================================  ======================
Clock        Functional mode                           Shift mode
===========  ========================================  ======================
``clk``      833 ps (1.2 GHz) or 909 ps (1.1 GHz)      10 ns from the tester
``reg_clk``  10 ns (100 MHz), asynchronous to ``clk``  10 ns from the tester
===========  ========================================  ======================

From release 5.0 one die is signed off in two speed grades, which differ only
in the core clock's period. The chip takes the SDC of its grade; the port
budgets, drivers, loads and every other constraint are the same in both.

=========  ===========  ==============================================
Grade      ``clk``      Hand-off SDC (``func``, ``shift``)
=========  ===========  ==============================================
1.2 GHz    833 ps       ``smem_func_1200.sdc``, ``smem_shift_1200.sdc``
1.1 GHz    909 ps       ``smem_func_1100.sdc``, ``smem_shift_1100.sdc``
=========  ===========  ==============================================

In the 1.2 GHz grade the scan chain ends face the tester at half the core
period (416 ps), and the reset and crossing bounds below are one core period
(833 ps). Release 6.0 takes release 5.0's place in the array unchanged: the
outline, every pin's place, layer and size and the pin order are those fixed
at RTL freeze. Its return buffer has two entries (``RETURN_DEPTH`` 2), so
``ID`` reads 0x534D0302. Behind the sequencer rule no vector waits for an
entry at that depth (plan, Size), so in the array the cycle behaviour at the
ports is release 5.0's. A block driven alone, without the rule, takes a stream
of two-round vectors at 4.5 cycles per vector instead of 4.

Inside the block the two clocks meet only at the register handshake, whose
crossings are bounded by one core period with no hold check. The chip's
constraints must treat ``clk`` and ``reg_clk`` as asynchronous too.

Both resets are active low and asynchronous at the pins. Each enters a two-flop
synchronizer in its own domain and then acts synchronously. ``rst_n`` must stay
low for at least 4 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk``
cycles, and the path from each pin to its synchronizer is bounded at one core
period.
Either reset can be applied alone. At power-up and when leaving scan shift both
are applied, in the order that the interface note gives (interface, Reset
behaviour). Below, edge *k* is the first edge of the
domain's clock that samples its pin low and edge *m* the first that samples it
high again (interface, Reset behaviour).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Core ports
     - Register port
   * - ``rst_n``
     - ``seq_stall`` is high from cycle *k+1* to cycle *m*, so no vector is
       taken. ``pe_rvalid`` and ``seq_rindexed`` are low and ``pe_rdata`` is
       zero from cycle *k+2*. The first vector taken is the one presented in
       cycle *m+1*. SRAM contents are kept.
     - A transfer in progress is neither lost nor repeated. If the core had
       not yet performed its access, ``reg_ack`` waits until it does so after
       release, on the registers as cleared.
   * - ``reg_rst_n``
     - Unaffected.
     - ``reg_ack`` is low. ``reg_req`` is ignored from cycle *k+1* until
       release, and a request raised before then may still be performed. The
       first request taken is one that is high at edge *m+2*. A write that the
       core had already seen may have taken effect. ``reg_rdata`` may change,
       and is valid only while ``reg_ack`` is high.

Blocks synchronize ``rst_n`` on their own, so copies can leave reset in
different cycles, which the sequencer rule covers like any other stall.

Scan
----

The block has full scan in eight chains, stitched by placement and reordered by
leaf clock net after the tree. Chain *c* runs from ``scan_in[c]`` to
``scan_out[c]``. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the
``reg_clk`` flip-flops, so no chain changes clock, and no chain ends on the
first stage of a synchronizer. With ``scan_en`` high every clock gate is open.
The scan flip-flops have an inverted output only, so the stored bits alternate
in polarity along a chain. Every link inverts, so a chain of odd length passes
data inverted. Each chain's length and polarity are in the table. The order
within each chain is that of the final netlist.

In shift mode both clocks run at 10 ns and every data and scan port has 5 ns
outside in each direction. ``scan_en`` is held by case analysis in each mode
(0 in ``func``, 1 in ``shift``), so sign-off does not time its change. The
implementation constraints leave it free and bound its paths at one shift
period, so ``scan_en`` must settle for a whole shift cycle, 10 ns, before the
next edge of either clock.

Power
-----

The grid is that of the plan (plan, Power grid). Its M7 straps are the block's
``VDD`` and ``VSS`` pins and the place where the chip's grid lands. They run
north to south over the core height and stop at the core edge, 2.16 um inside
the north and south die edges.

=======  ============  ===========  ======  =======  ========  ===================
Net      First centre  Last centre  Straps  Pitch    Width     y span
=======  ============  ===========  ======  =======  ========  ===================
``VSS``  3.996 um      280.476 um   33      8.64 um  0.544 um  2.151 to 142.569 um
``VDD``  8.316 um      284.796 um   33      8.64 um  0.544 um  2.151 to 142.569 um
=======  ============  ===========  ======  =======  ========  ===================

The power-grid script sets the M7 offset to 2.0 + (0.216 - 0.544) / 2 =
1.836 um from the core edge at x = 2.16 um. The grid generator puts the strap
centre at that offset and starts with the ground net, so a ``VDD`` strap
follows each ``VSS`` strap at half the pitch, 4.32 um further east.

This stack has no layer above M7, so the chip's grid can only meet these straps
on M7 itself, along the same centre lines. In the abstract LEF the straps are
the ``VDD`` and ``VSS`` pins, and the M7 obstruction is cut open round each
strap by the minimum spacing only, so no chip signal track fits beside one.

The specification allows a static drop of 3% of 0.7 V (21 mV) per rail at the
typical corner, fed at the M7 straps, with 6 mW added to each SRAM. The block's
drop and the chip's drop up to the straps add, so the chip's share is 3% less
the block's measured drop (table, Static IR drop and Chip share). The plan
budgets at most 15 mV inside the block, so a split that will not move with
later runs leaves 6 mV (0.86%) to the chip. The block's workload power and
supply current are in the table.

Derived technology
------------------

``flow/tech/derive_tech.py`` builds the seven-layer set-up from the installed
kit at build time (``make tech``). It removes every layer above M7 in the kit's
technology LEF, which is V7, M8, V8, M9, V9 and the pad layer, together with
every via and via rule that names one of them. It drops the lines naming them
from the track and RC scripts, drops the extraction-rule records above level 7
and sets their layer count to 7. In the KLayout technology it removes their
layer-map entries and connections and points the LEF and base paths at the
build. The LEF and the extraction rules are compared with the kit's inside the
script, definition by definition.

This goes beyond the specification's rule that the script removes M8, M9, V7
and V8 and changes nothing else. V9 and the pad layer sit on M9 and have
nothing to land on once it is gone. Left in, V9 lies directly over M7, and the
detailed router fails as soon as a signal uses M7. The block's GDS carries no
shape on any of the removed metal or via layers. The chip team must confirm
this deviation, and in particular that the stock DRC and LVS decks still apply
to a set-up without V9 and the pad layer.

Estimates and known weaknesses
------------------------------

The kit's SRAM (``fakeram_256x128``) has an abstract and a typical-only Liberty
view, and no layout. What rests on it is an estimate:

* Every timing figure on a path into or out of an SRAM, at SS and FF alike,
  where its arcs carry 10% each way. No port path passes an SRAM, since every
  port is registered.
* The SRAM share of the workload power, and the static IR drop built on it.
* The SRAM cells in the GDS, which are empty, so drc and lvs see nothing of the
  SRAMs' own layout. The chip's SRAM layout has to take their place.

The block is signed off as release 6.0 in both grades (run
signoff-eighteenth), a new base on every mask, built by one ``make signoff``
from an empty folder. The sign-off pending list holds only the project's own
spare rows (README, Open items).

These known weaknesses stand (README, Known weaknesses):

* drc ran on 87 of the die's 435 windows, as sign-off draws them.
* Clock arrivals estimated at the tree stage move by 36.8 ps across leaf nets
  to the final database (run signoff-eleventh).
* The 16 P1 enable copies take the registered take from the ``seq_mode``
  pins, and lie by lane across the block. At 833 ps no setup endpoint lies
  below 15 ps at any corner (run signoff-eighteenth).
* The reorder of the scan chains after the tree keeps each chain's last
  flip-flop but not its first, which is a port register too (``scan_in``
  reaches its SI in every mode). The ECO stage makes a nearer flip-flop of the
  chain its head where the first one lies beyond 25 ps of the mean arrival;
  in release 6.0 it did so for chain 5 (runs signoff-seventeenth and
  signoff-eighteenth).
* The final database carries no non-default rule on its clock nets: the ECO
  takes the tree's double-spacing rule off its 192 root nets before routing in
  place. A later ECO on the database sees the technology's spacing only.

Hand-off
--------

``make handoff`` collects the views of the final database into
``build/smem/handoff``.

==================  ===============================================================
View                Content
==================  ===============================================================
GDS                 routed block, streamed with the derived KLayout technology,
                    SRAMs as empty cells
Abstract LEF        outline, signal pins, M7 supply pins, M1 to M7 obstructed over
                    the die and cut open at each pin and strap
Liberty, SS and FF  an early and a late timing model at each corner, which
                    bound the block's own port timing (see Timing models)
Netlists            one without supplies or physical-only cells, one with both
SPEF                the flow's extraction with the derived rules
SDC                 modes ``func`` and ``shift`` for each grade, written from the
                    final database with each port delay on its reference
                    register pin
Pin order           ``flow/pins/smem.pins`` and the script that writes it
Derived technology  ``flow/tech/derive_tech.py`` and its outputs (technology LEF,
                    track and RC scripts, extraction rules, KLayout technology,
                    whose paths point into our build, so the script is run again)
Liberty comparison  every port of the models against the block's own timing on
                    the same SPEF
==================  ===============================================================

Timing models
~~~~~~~~~~~~~

Each corner has an early and a late model of the block. Together they bound
the block's port timing as signed off, with its 5% OCV on cells and nets, the
SRAM's 10%, its extraction and its propagated tree, and with the drivers and
loads of its constraints. At every output the early model gives the earliest
arrival after the clock edge and the late model the latest. Both carry the
same setup and hold arcs, which are the block's own requirement at each input
with its derates. The chip reads them as minimum and maximum libraries of one
corner:

=======================  ======  ==============================================
File                     Corner  Read for
=======================  ======  ==============================================
``smem_slow_late.lib``   SS      max delays and setup checks (``-max``)
``smem_slow_early.lib``  SS      min delays and hold checks (``-min``)
``smem_fast_late.lib``   FF      max delays and setup checks (``-max``)
``smem_fast_early.lib``  FF      min delays and hold checks (``-min``)
=======================  ======  ==============================================

In OpenSTA this is ``read_liberty -corner ss -max smem_slow_late.lib`` and
``read_liberty -corner ss -min smem_slow_early.lib``, and the same for FF. A
hold check against the late model alone would see the latest output and miss
a real violation.

The chip puts no derate on the models, because they carry the block's own. A
chip-wide ``set_timing_derate -cell_delay`` must therefore be set back to 1.0
on each ``smem`` instance, or the block's variation is counted twice. Such a
derate would not reach the setup and hold arcs in any case, and they need none.
The arcs hold no clock uncertainty, so the chip adds its own to them as to any
register of its own.

The models start from ``write_timing_model``, which sets the derates aside and
writes one clock-to-output table, from the latest path. Each arc is then moved
until the model, timed by OpenSTA with the block's drivers and no derate,
gives exactly the block's own figure at that port. That table over load
follows the port's driver only, while the block's output also slows with the
wire behind it. The early model is therefore fitted to the block at both ends
of the chip's range of loads, 4 fF and none. The late model keeps the driver's
slope, taken by 1.05, which is the shallower one, so it stays late below 4 fF.

A chip driver stronger than a BUFx2 gives a faster slew at the pin, and the
block's first stage then switches sooner than in the block's own timing. The
models therefore carry a guard of 7 ps at SS and 3 ps at FF, taken off the
earliest output and added to every setup and hold arc, which covers an ideal
driver on every pin.

The output slews and the clock insertion are bounded in the same way. Each
output's transition table is shifted as a whole: in the late model by the
larger of the two amounts that bring it up to the block's slowest slew at the
pin with 4 fF and with no load, in the early model by the smaller of the two
that bring it down to the fastest. The clock tree path arcs of ``clk`` and
``reg_clk``, which OpenSTA adds with ``report_clock_latency
-include_internal_latency`` and which the chip's tree may be balanced
against, give the block's earliest and latest register clock arrival with its
derates in both models. ``write_timing_model`` states neither the derates nor
the wire behind an output's driver, and in the build of release 2.1 (run
signoff-tenth) its figures were optimistic by up to 17.5 ps at SS and 18.5 ps
at FF in the slowest output slew (falling ``pe_rdata[459]`` with 4 fF), and by
19.3 ps and 16.8 ps at SS in the earliest and latest insertion of ``clk``.

``smem_lib_compare.txt`` sets every port against the block's own timing on the
same extraction, at both corners, for rising and falling data, early and late,
and for outputs with 4 fF and with no load. The hand-off check fails when a
model figure is optimistic by more than 1 ps, that is, a smaller setup or
hold, an earlier latest output or a later earliest output, a faster slowest
or a slower fastest output slew, a later earliest or an earlier latest clock
insertion, or when a check of the block has no arc. Release 2.0 had one model
per corner. Its single clock-to-output table made a chip hold check at an output optimistic (table,
Output hold optimism of release 2.0), and its setup and hold arcs lacked the
block's derates.

``make handoff-wrapper`` times the case that the single model hid. In
``tests/cases/integration`` an array register takes ``seq_stall`` on a clock
that arrives later than the block's ``clk`` pin, late enough that the block's
own hold check on that path misses. That check is the block's earliest
arrival at the port, with its derates, its extraction and no load, against
the register's required time. OpenSTA times the register against the early
and late models and against the single model. The target fails unless the
block's check and the models' check both miss and the models are no more than
1 ps less pessimistic than the block.

``rst_n`` and ``reg_rst_n`` need no recovery or removal arcs. Each drives only
the data input of the first flip-flop of a two-flop synchronizer whose clear is
tied low, and no flip-flop in the block has an asynchronous set or clear. The
first stage samples the pin like any data, and a change close to the clock
edge can leave it metastable for a while, which the second stage resolves. The
only effect is that the change is seen one cycle earlier or later, and the
reset behaviour above is already stated from the edge that first samples the
new level. The constraints bound the path from each pin to its first stage at
one core period inside the block and check no hold on it. The models therefore give
neither pin any arc, and the chip treats both as asynchronous inputs. It need
only hold each reset low for the cycles stated under Clocks and resets.

No arc relates ``clk`` to ``reg_clk``, which the chip must declare
asynchronous. ``reg_wdata[31:4]`` have no arcs, because only four bits of CTRL
are written. The ``scan_en`` arcs hold for shift timing only, and
``scan_en`` has no hold arc to ``reg_clk``, which the constraints do not check
either.

Measured figures
----------------

Figures come from the run named in the second column. Run signoff-eighteenth
is the release 6.0 sign-off run, signed off in both grades on one database.
Rows marked derived are computed from the row above them. Where a figure
depends on the grade, it is given at 833 ps and then at 909 ps.

====================================  ===================  =========================================================
Figure                                Run                  Value
====================================  ===================  =========================================================
Setup WNS, func SS / TT / FF, 833 ps  signoff-eighteenth   +33.1 / +115.5 / +156.2 ps
Setup WNS, func SS / TT / FF, 909 ps  signoff-eighteenth   +109.1 / +191.5 / +232.2 ps
Hold WNS, func SS / TT / FF           signoff-eighteenth   +25.1 / +15.5 / +9.6 ps
Setup WNS, shift SS, 833 / 909 ps     signoff-eighteenth   +185.2 / +261.2 ps
Mean register arrival (sign-off's)    signoff-eighteenth   287 ps at SS, 223 ps at TT, 188 ps at FF
Port registers from the mean arrival  signoff-eighteenth   25.5 ps at SS (sign-off 41.65 ps at 833 ps)
Clock slew at TT (limit 60 ps)        signoff-eighteenth   41.1 ps
Data slew at SS (limit 320 ps)        signoff-eighteenth   319 ps
Ports without a buffer                signoff-eighteenth   none
Workload power at TT, of which SRAMs  signoff-eighteenth   107.0 mW, 69.6 mW at 1.2 GHz; 98.0 mW, 63.6 mW at 1.1 GHz
Supply current per rail at 0.7 V      derived              about 153 mA at 1.2 GHz (from the power above)
Static IR drop, worst rail            signoff-eighteenth   17.4 mV, 2.49% at 1.2 GHz; 16.0 mV, 2.28% at 1.1 GHz
Chip share of the 3% limit            derived              3.6 mV, 0.51% at 1.2 GHz (3% less the drop above)
Indexed rate, one block, one round    signoff-eighteenth   4.00 cycles per vector (bench ``workload``)
Indexed rate in the array, one round  rate-by-depth        5.00 cycles per vector (two-block bench, depth 2)
Scan chain lengths and polarity       signoff-eighteenth   seven of 1,641, one of 53, all inverting (scan flush)
Placed cells, cell area, utilization  signoff-eighteenth   55,095, 8,092 um2, 48.7%
SLVT share                            signoff-eighteenth   1.51% (own check)
Output hold optimism of release 2.0   signoff-ninth        143.3 / 80.3 ps at SS / FF (``seq_stall``)
Worst model optimism, release 6.0     signoff-eighteenth   none over 1 ps (handoff-check, 92 items)
====================================  ===================  =========================================================
