Floorplans A and B at global route
==================================

Both arrangements of the SRAM pairs were taken from the same netlist
(``RETURN_DEPTH`` 3, 50,138 cells) through floorplan, grid, placement and a
global route before the clock tree, with the scripts of commit 69a9920 (A with
``FLOORPLAN=A`` at 8 threads, B with ``FLOORPLAN=B`` at 6 threads). Timing is
at SS with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (even pitch)
     - B (pairs at the ends)
   * - Placed instances (taps)
     - 56,636 (7,260)
     - 55,239 (6,144)
   * - Cell area, utilization
     - 19,389 um2, 48%
     - 19,338 um2, 48%
   * - Placed WNS / TNS, func, SS
     - +20.7 ps / 0
     - +28.1 ps / 0
   * - Global-route overflow
     - 0
     - 0
   * - Wire length
     - 855,249 um
     - 848,400 um
   * - Worst vertical cut (used / free tracks, M2+M4+M6)
     - 0.61 at x = 156 um
     - 0.59 at x = 124 um
   * - M6 usage
     - 32.7%
     - 30.3%

We keep B. It has the shorter wiring, the lower peak at the central cuts where
the shuffles cross, less use of M6 (the only horizontal layer over the SRAMs)
and 7 ps more slack. The margin is modest: neither arrangement overflows. B's
busiest spot is M4 at x = 107 um, beside the abutted pairs 1 and 2
(997 of 1,175 tracks), which we watch after the clock tree.

Worst cuts as the groute stage prints them (used / free tracks):

::

   B   x_um      M2            M4            M6           total      ratio
      123.66    912/1261      788/1175     1018/2148     2718/4584     0.59
      107.46    763/1261      997/1175      931/2112     2691/4548     0.59
   A  156.06    880/1261      807/1175     1090/2148     2777/4584     0.61
      134.46    889/1261      863/1175     1000/2148     2752/4584     0.60

The placement pictures (``place_A.png``, ``place_B.png``) show the logic packed
into the middle of the lower band and up the open centre. The congestion
pictures (``congestion_A.png``, ``congestion_B.png``, estimated from placement
with RUDY) show the hot spot at the centre of the lower band, where every
network stage meets the sorter. The router's own congestion map cannot be drawn
in batch mode, so the per-cut table above stands for it.

First attempt
-------------

The first pass of both floorplans, with the implementation constraints leaving
``scan_en`` free at its port budget, placed with a WNS of -3,700 ps (A) and
-3,286 ps (B). Every failing path ran from ``scan_en`` through a daisy chain of
about 60 buffers that ``repair_design`` built across the 12,510 scan enables::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_bank[6].u_bank.row_q[1]_reg
      454.00  454.00 v input external delay
    ...
       40.64 2714.19 v load_slew867/Y (BUFx12_ASAP7_75t_L)

In functional operation ``scan_en`` is held at 0, and it switches only in shift
mode at 100 MHz. The implementation constraints now bound its paths at the shift
period, and the functional timing without it was already +15.9 ps. The same
placed database also failed the own supply check: 6,778 supply pins of repair
buffers were on no supply net, so the placement script now runs
``global_connect`` after repair.

What was not checked: hold, the clock tree, and detailed routing. The SRAM path
(``rd_out`` into R1) was positive in both.
