Return depth from the first synthesis
=====================================

The full RTL of commit 3527c49 was synthesized at every allowed return depth
(``make synth RETURN_DEPTH=N``, Yosys 0.69, LVT, 909 ps delay target). Counts
include the eight SRAMs and the clock gates.

.. list-table::
   :header-rows: 1

   * - ``RETURN_DEPTH``
     - Cells
     - Buffers
     - Flip-flops
     - Area (um2)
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

Depth 3 comes nearest the planned 50,000 instances, and the RTL default and the
flow setting are 3. After placement with taps and repair, floorplan B holds
55,239 instances (floorplan record).

The planned size was about 32,000 cells before buffering at depth 2. The
omega networks and their clock-gated stage registers, the P1 payload and the
return buffer account for most of the difference. No cell was added to reach a
size.
