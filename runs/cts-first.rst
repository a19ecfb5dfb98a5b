Clock tree, first pass
======================

The tree stage (``flow/cts.tcl``) took the placed floorplan B database through
clock-tree synthesis, branch balancing, the SRAM clock taps, the port-budget
re-read of the constraints and timing repair, at both corners (SS and FF).

First attempt
-------------

With LVT tree buffers the stock tree arrived about 385 ps late at SS at the
leaves, but the tree builder treated the 89 clock gates as sinks of their own
and left the gated branches 80 ps apart, and 303 registers on port paths lay
more than 30 ps from the mean arrival. A balancing step now delays every
branch with BUFx2 cells to the latest one (189 branches, 376 delay buffers),
which brought the port registers within 37 ps. Hold repair at FF then found
7,559 failing endpoints, added 11,753 buffers and stopped with RSZ-0060
(maximum buffer count). Most failing endpoints were scan inputs and PE inputs
between branches that part near the root, where the 5% early and late derates
on about 400 ps of unshared tree open a gap of about 40 ps.

Second attempt
--------------

SLVT tree buffers shortened the unshared part, and hold repair is capped so
that the stage finishes and reports what is left. Commit 0790e75, 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Mean clock arrival at port registers, SS / FF
     - 439.2 / 273.9 ps
   * - Worst port register from the mean
     - 19.3 ps (``pe_rdata[780]_reg``), none beyond 30 ps
   * - SRAM clock lead on the mean register arrival, SS / FF
     - 34 to 115 ps / 43 to 103 ps (plan: about 50 ps)
   * - Hold failing endpoints before repair, hold buffers added
     - 3,252, 9,500
   * - Setup WNS / TNS, SS (placement parasitics)
     - +3.9 ps / 0
   * - Hold WNS / TNS, FF
     - -7.1 ps / -40.2 ps
   * - Instances, SLVT
     - 68,274, 2,620 (3.8%)
   * - Cell area, utilization
     - 20,667 um2, 52%

Open: the hold buffers are mostly on scan links between flip-flops on
different gated branches. Ordering each chain by clock branch after the tree,
and hanging early gates on earlier taps rather than delaying every branch to
the latest, should remove most of them. The SRAM taps are coarser than the
planned 50 ps lead.
