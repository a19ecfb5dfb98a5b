Tenth whole sign-off run and release 2.1
========================================

Release 2.0 was signed off on one machine only. A clean ``make signoff
NUM_THREADS=8`` of commit 6c6de7d on another machine of the same kind (15
cores, an AMD EPYC processor) ended in SIGNOFF FAIL with setup at SS missed by
4.3 ps, from ``seq_mode[0]`` to the enable of the lane-0 input clock gate.
This run takes the fix of that path's cause through two clean builds at
different thread counts, and release 2.1 is the hand-off of the 8-thread one.

Both builds started at 15:43 from fresh clones of commit 2727ef8, each with an
empty build folder of its own, side by side on this machine (15 cores, an
Intel Xeon processor): ``make final NUM_THREADS=8`` in one and ``make final
NUM_THREADS=6`` in the other. Later commits change no stage input, so both
builds hold the stage inputs of commit 2727ef8. After the final stage each
clone took the later commits (the formal check, the new timing models and
the committed views), and make found every stage up to date. The 8-thread
build then ran ``make handoff own-checks check-targets``, ``make views``
(the views committed in 40e98b1), ``make handoff-check
handoff-check-fault handoff-wrapper`` and ``signoff run --release``; the
6-thread build ran ``make signoff NUM_THREADS=6``. Both had the locked
files beside them.

Cause and fix
-------------

At SS the sequencer budget leaves 450 ps from the mean register arrival. The
lane clock gates take ``seq_mode`` through the ``taken`` decode, and each
gate's clock pin is reached about 136 ps before the mean, because the gate
sits above its own subtree. In the failed build two hold buffers, 55 ps
together, sat on the trunk of ``seq_mode[0]``, one of them between the pin
and its port buffer, ahead of the fan-out to the gates. They were there for
registers behind the same decode whose clocks are late, since the tree
stage's hold repair tries the first driver of a path first and checks only
that setup keeps a positive slack. The same pair sat on the worst path of
run signoff-ninth (``seq_stride[0]`` to ``stall_q_reg/D``, +3.0 ps).

The hold repair now runs twice in the tree stage and in global route: first
with a setup margin of 60 ps, which keeps buffers off any driver whose paths
have less than that to spare and so moves them onto the late registers'
branches, then without, for what is left. The ECO repairs setup to 20 ps on
the extraction instead of 5, and its hold repair also goes first where setup
keeps those 20 ps (commit 2727ef8, ``flow/cts.tcl``, ``flow/route.tcl``,
``flow/eco.tcl``).

.. list-table:: Sequencer paths at the tree stage, SS, placement estimates (ps)
   :header-rows: 1

   * - Startpoint, worst endpoint
     - Before (commit 6c6de7d)
     - After (commit 2727ef8)
   * - ``seq_mode[0]``, ``stall_q_reg/D``
     - +9.6
     - +57.6
   * - ``seq_mode[1]``, ``stall_q_reg/D``
     - +12.2
     - +44.5
   * - ``seq_stride[0]``, ``stall_q_reg/D``
     - +34.7
     - +74.0
   * - Hold buffers added by the tree stage
     - 5,881
     - 5,881 (6-thread build), 5,879 (8-thread build)

The tree stage's worst setup after its repairs went from -0.47 ps to
+18.46 ps on its own estimate. The 8-thread build's extraction before the
ECO read -14.2 ps at ``merged[2]_reg/D`` in the sorter (24 failing
endpoints); the ECO's first round swapped 91 cells to a faster Vt, added one
buffer and 402 hold buffers, and its extraction read +23.5 ps and +9.7 ps of
hold, so the second round changed nothing. The worst paths after it are the
sequencer's again, ``seq_mode[1]`` to ``stall_q_reg/D`` (+23.5 ps) and to
the lane-0 gate's enable (+24.8 ps), on the final stage's report.

Verdict and figures
-------------------

The 8-thread build, under ``signoff run --release`` (32 min at 8 threads)::

   PASS  lock, rebuilt, placement, size, structure, design, grid, crossings,
         equiv, macros, coverage, parasitics, electrical, slack, corners,
         bench, lvs, power, gatesim, ir, routing, rtl, mutants, drc,
         exceptions, clocks, constrained, sdc, goals, record
   SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run with ``runs/signoff.csv`` as run
signoff-ninth wrote it, and every figure lay within 2%; the file was not
written again. The rebuilt check found the nine committed views equal to the
ones just built, which they are by construction for this build. The notes
are those of earlier runs: SRAM paths are estimates on a typical-only
abstract, lvs traces metal and vias with no device extraction, drc ran on 87
of the die's 435 windows and does not judge 50,988 markers in 13 rules that
stock blocks break too, and one mutant survives.

.. list-table:: Sign-off figures (ps unless stated)
   :header-rows: 1

   * - Figure
     - signoff-ninth
     - 8 threads (release)
     - 6 threads
   * - Setup, func SS / TT / FF
     - +3.0 / +110.8 / +163.9
     - +7.6 / +112.2 / +165.2
     - +9.2 / +113.5 / +165.2
   * - Worst setup path at SS
     - ``seq_stride[0]`` to ``stall_q_reg/D``
     - ``seq_mode[1]`` to the lane-0 gate's enable
     - ``seq_mode[1]`` to the lane-0 gate's enable
   * - Hold, func SS / TT / FF
     - +22.2 / +15.0 / +9.2
     - +18.8 / +13.2 / +9.0
     - +21.5 / +14.2 / +8.9
   * - Setup, shift SS
     - +426.4
     - +425.5
     - +426.9
   * - Port registers from the mean at SS
     - 20.3
     - 25.2
     - 21.0
   * - Clock slew TT, data slew SS
     - 30.8, 287.8
     - 32.6, 294.3
     - 29.5, 302.3
   * - Cell area (um2), placed cells
     - 9,339, 62,595
     - 9,343, 62,658
     - 9,325, 62,480
   * - Wire length (um)
     - 846,542
     - 849,301
     - 842,743
   * - Power (mW), IR drop
     - 109.8, 1.44%
     - 109.9, 1.41%
     - 109.7, 1.33%
   * - Hold buffers
     - 6,915
     - 6,987
     - 6,896
   * - Leaf clock drift, tree stage to final
     - 33.6
     - 38.1
     - 38.7
   * - Build time from an empty folder
     - 2 h 59 min (alone)
     - 3 h 27 min to the final stage
     - 3 h 54 min to the final stage

The 6-thread build, under ``make signoff NUM_THREADS=6`` (the whole run, 64
min at 6 threads)::

   PASS  lock, placement, size, structure, design, grid, crossings, equiv,
         coverage, lvs, macros, parasitics, electrical, slack, corners,
         routing, bench, gatesim, power, rtl, ir, exceptions, clocks,
         constrained, sdc, drc, mutants, goals, record
   FAIL  rebuilt      3 of 9 items passed
   SIGNOFF FAIL smem (not signed off)

Every check but rebuilt passed, the record check included. Rebuilt compares
the committed views, which are the 8-thread build's, with this build's own:
the LEF and pin order are equal, while the four models differ in over 6,000
entries beyond 1% or 0.5 ps (for example ``seq_stall`` capacitance 0.69
against 0.90 fF) and both SDCs differ, since their port delays name a
different reference register. Because the builds themselves differ, only the
build that wrote the committed views can pass that check. The worst setup at
SS of the two builds lies 1.6 ps apart (+7.6 and +9.2 ps, on the same path)
and hold at FF 0.1 ps apart (+9.0 and +8.9 ps).

The two builds ran side by side with two property and model runs beside
them, so their times are longer than a build alone.

The sign-off figure is 16 ps below the flow's own: the final stage read
+24.8 ps on the worst path and +23.5 ps as the worst setup. The data path
agrees within 2 ps. The difference is the port budget's reference: every
flow session reads the constraints before its parasitics, so the register
at the mean arrival is picked on a timing without wires
(``u_forward.g_link2[0].payload_q[46]_reg``, 390.7 ps once extracted),
while sign-off picks it with the SPEF read
(``u_retbuf.entry_data[2870]_reg``, 408.8 ps). The ECO's 20 ps target was
therefore met on the flow's reference only. Reading the parasitics before
the constraints in the tree, route, ECO and final sessions is the next
attempt; it was not taken through a build.

Stage outputs
-------------

First 16 hex digits of each output's sha256. The other machine's column is
the failed build of commit 6c6de7d; the baseline is a build of the same
commit on this machine, stopped in detailed routing once its tree stage had
been compared.

.. list-table::
   :header-rows: 1

   * - Output
     - Other machine, 6c6de7d
     - This machine, 6c6de7d
     - 8 threads, 2727ef8
     - 6 threads, 2727ef8
   * - ``1_synth.v``
     - ``22873e5f535ceb75``
     - ``22873e5f535ceb75``
     - ``22873e5f535ceb75``
     - ``22873e5f535ceb75``
   * - ``2_floorplan.odb``
     - ``eddc6203280deba6``
     - ``eddc6203280deba6``
     - ``eddc6203280deba6``
     - ``eddc6203280deba6``
   * - ``3_pdn.odb``
     - ``4fcf1ae2df909ab0``
     - ``4fcf1ae2df909ab0``
     - ``4fcf1ae2df909ab0``
     - ``4fcf1ae2df909ab0``
   * - ``4_place.odb``
     - ``1a9dbd07ccbb1614``
     - ``1a9dbd07ccbb1614``
     - ``1a9dbd07ccbb1614``
     - ``1a9dbd07ccbb1614``
   * - ``5_cts.odb``
     - ``7ccd294c2d4b4a5d``
     - ``7fc0fc4311709b25``
     - ``7d454e374e68701c``
     - ``e2f733ce4940636d``
   * - ``6_groute.odb``
     - ``137af47e7aa60d11``
     - ``9b895ffdc840f97f``
     - ``3fd41f9df1cd1870``
     - ``52db931fe658b8ef``
   * - ``7_route.odb``
     - ``30b362844f979c64``
     - not reached
     - ``d73eda728e9f5844``
     - ``68a3be34aff78eec``
   * - ``9_final.odb``
     - ``8d37819a0fbc1bcc``
     - not reached
     - ``2814c4c4917b2121``
     - ``5f21b671e6129331``
   * - ``9_final.def``
     - ``23abe798c322c293``
     - not reached
     - ``527d32acf26cdbb8``
     - ``109cb99df9864a41``

Synthesis, floorplan, power grid and placement are byte-identical in all
four builds, across machines, commits (the derived KLayout technology
changed in between, which no stage reads) and thread counts. The tree stage
is the first to differ, and it differs within one machine too:

* A second tree stage of commit 6c6de7d here, in a clone at another path and
  with the machine loaded by two other runs, equalled the baseline's
  (``7fc0fc4311709b25``).
* A third, in a clone whose path was 35 characters longer, differed
  (``07a3c8e68236cc58``). Its log equals the baseline's up to the
  legalization after hold repair: the same 5,881 hold buffers, with 679,448.9
  um of wire before legalization against 679,446.7 um.
* At commit 2727ef8 an 8-thread trial in a third clone and the 6-thread build
  gave the same tree database (``e2f733ce4940636d``), and the 8-thread build
  another. Their logs part where the hold repair starts: after an identical
  setup repair, it found 1,707 endpoints with hold violations in the one and
  1,709 in the others.

The stage reads the same files, settings and thread count in every case, and
nothing else from the host or the clock. The outcome follows the process
rather than the inputs, so the variation is the tool's, and the flow cannot
pin it. The two builds' worst slacks show what it costs (table above). A full
timing update ahead of each hold repair, which might remove state that the
setup repair leaves behind, was not tried.

Timing models
-------------

The models are ``smem_slow_early.lib``, ``smem_slow_late.lib``,
``smem_fast_early.lib`` and ``smem_fast_late.lib`` (integration notes,
Timing models). The comparison sets every port against the block's own
timing on the same extraction, at both corners, rising and falling, with 4 fF
and with no load at the outputs; positive figures are optimistic. Before is
release 2.0's kind of model, written by ``write_timing_model`` from this
build; after is the release's.

.. list-table:: Worst optimism over every port (ps), 8-thread build
   :header-rows: 1

   * - Corner, check
     - Before
     - After
   * - SS setup
     - +178.2 (``scan_en``)
     - -7.0
   * - SS hold
     - +93.3 (``pe_wdata[492]``)
     - -7.0
   * - SS earliest clock-to-output
     - +146.7 (``seq_stall``)
     - -7.0
   * - SS latest clock-to-output
     - +20.8 (``seq_stall``)
     - 0.0
   * - FF setup
     - +109.4 (``scan_en``)
     - -3.0
   * - FF hold
     - +43.6 (``pe_wdata[492]``)
     - -3.0
   * - FF earliest clock-to-output
     - +82.9 (``seq_stall``)
     - -3.0
   * - FF latest clock-to-output
     - +14.3 (``seq_stall``)
     - 0.0

With no load the after figures are -7.0 and -0.2 ps at SS and -3.0 and -0.2
ps at FF. ``make handoff-check`` passed 76 items. ``make handoff-check-fault``
failed on every planted fault, the new one among them::

   FAIL lib/bound/slow/out_min: 2150 figures, 0 without an arc, worst optimism +167.481 ps at seq_stall fall clk (limit 1.0 ps)

``make handoff-wrapper`` (the integrator's case)::

   handoff-wrapper: slow hold slack at stall_capture/D: block's own timing -67.86 ps, early and late models -73.67 ps, single-table model +79.85 ps
   handoff-wrapper: fast hold slack at stall_capture/D: block's own timing -67.07 ps, early and late models -69.28 ps, single-table model +15.04 ps

The output slew tables and the insertion-delay arcs are those of
``write_timing_model``, not bounded by the comparison. The guard for a chip
driver stronger than a BUFx2 (7 ps at SS, 3 ps at FF) was sized on a
global-route database with estimated parasitics, where an ideal driver on
every pin left at least 1.4 ps to spare; it was not measured again on this
build.

Return-buffer property
----------------------

``make formal-retbuf`` and ``make formal-retbuf-fault`` ran in a fresh clone
of commit db52b3f (SymbiYosys, Yosys 0.69 with read_slang)::

   summary: successful proof by k-induction.      (smtbmc yices, depth 10, 584 s)
   summary:   failed assertion smem.\u_retbuf_check.delivered at smem_retbuf_check.sv:131.7-131.57 step 20   (abc bmc3, 45 s)

The proof covers all 1,024 bits of the eight lanes at ``RETURN_DEPTH`` 3,
with the written words and the register block's gate force left free.

Build folder moved
------------------

After the release run the 8-thread build was moved: its checkout from
``/var/cache/rel8`` to ``/var/cache/rel8-moved-to-a-longer-folder``, its build
folder likewise, and the link renewed. ``make final NUM_THREADS=8`` then took
8 s, printed nothing and rewrote no stamp or database (their times were
those of the build). The same test on a build to the power grid, moved
before any stage reread the technology, gave the same stamps digest for digest.

Not run or not checked
----------------------

* The 6-thread build was not taken through ``make handoff-check`` or the
  wrapper; its views failed sign-off's rebuilt check against the committed
  ones, as above.
* The GDS files of the two builds were not compared.
* ``runs/signoff.csv`` was not written again; it holds run signoff-ninth's
  figures, against which both runs' record checks passed.
