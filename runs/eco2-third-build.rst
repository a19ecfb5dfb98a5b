Third build of release 4.1: ``make signoff`` in one command on a new machine
============================================================================

After release 4.1 (run signoff-fifteenth), the machine that held its build
folder was replaced. This run checks the hand-off claim that one command
builds release 4.0 and then ECO 2 from committed files: a clean clone of
commit 7d576fa, an empty build folder, ``make signoff NUM_THREADS=8``. It
took 2 h 32 min, part of it beside a CI rehearsal and the trials below. It is
not a release: ``views/`` and ``runs/signoff.csv`` are release 4.1's.

Verdicts
--------

* Release 4.0 from the RTL (``make final``, hand-off, own checks): ``signoff
  run signoff/smem.toml`` gave SIGNOFF PASS, 29 checks (not applicable:
  frozen, antenna, rebuilt, levels, faults), record 21 of 21 within 2%.
  Setup +38.3 / +137.4 / +187.2 ps and hold +21.6 / +16.2 / +8.0 ps at SS /
  TT / FF; power 98.04 mW; 57,159 placed cells, 8,728.3 um2; IR drop 1.34%;
  mean register arrival of ``clk`` 285.1 ps at SS.
* The final target check failed ``spares/distance`` alone, listed: 34 cells
  up to 38.60 um (release 4.0: 32 cells up to 38.6 um). ``make signoff`` went
  on past it, as it should.
* ECO 2: ``signoff run signoff/smem_eco2.toml`` gave SIGNOFF FAIL on
  ``rebuilt`` alone, 30 checks passed (not applicable: antenna, levels,
  faults). ``record`` passed, 21 of 21 items against release 4.1's rows.
  ``rebuilt``: 3 of 9 views equal (LEF, pin order, technology digest); each
  Liberty view differs in one group and both SDCs name another reference
  register, since builds differ from the tree stage on. So make stopped with
  exit 2 after that run, and ``eco2-clock-report`` and the closing listing of
  own misses were not run.
* ECO 2's figures: 0 cells added, removed, moved or resized; 63 nets
  rerouted (release 4.1: 67; goal 122); frozen passed with base layers, tree,
  ports, pins, pin order, outline and M6, M7, V5, V6 unchanged. Setup +38.3 /
  +136.7 / +187.5 ps, hold +21.6 / +16.2 / +8.0 ps; shift setup +164.9 ps at
  SS. Own checks: scan flush 17 passed, ``ID`` reads 534d0303; hand-off check
  88 passed, its fault case 23 failed.

The same change by query
------------------------

The spare report equals release 4.1's line for line (the same 38 gates and 2
flip-flops on the same spares, 71 ties cut, 61 nets), and the spare picture
is byte-equal to release 4.1's. The hold step again found
``u_regs.read_hold[3]_reg/D`` short (6.51 ps; release 4.1: 5.61 ps) and fed it
through the same spare, ``spare_0_buf_2``: 41 spares in all, as in release
4.1. The GDS comparison with this build's release 4.0 changed the same nine
layers (M1 to M5, V1 to V4), with 6 M5 shapes and 4 V4 shapes from two nets
that the detailed router took up to M5 (``_04422_`` and ``_13834_``, both on
M1 to M3 before).

.. image:: eco2-third-build/final.png

Holding M5 and V4: two more trials
----------------------------------

Both on this build, from its release 4.0 database, with edits made only in a
scratch clone:

#. Global routes of the ECO held to M2 to M4 (``set_routing_layers -signal
   M2-M4`` in the spare and hold sessions), the detailed router's range left
   at M2 to M7: M5 and V4 still changed (15 and 10 shapes). Four nets left
   their guides for M5 (``_00045_``, ``_04426_``, ``_13834_``, ``_29151_``),
   against two with the committed M2 to M5.
#. The detailed router's range held to M2 to M4 as well, with the guides
   above M4 taken off the nets that keep their wires (71,120 guides), since
   those guides stop the router otherwise (DRT-0155): the router stopped
   while reading the design, ``[ERROR DRT-0415] Net pe_addr[0] already has
   routes``, on a net whose wires lie above the range.

So the router alone does not hold M5 and V4 on this database. What is left is
sign-off's scratch-session way (the wires of every untouched net held as
special wires, the ECO's nets routed, and those spliced back), not tried.
Release 4.1 changes M5 and V4; a later ECO that must keep them needs that
way.
