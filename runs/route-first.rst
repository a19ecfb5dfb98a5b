Routing, first pass
===================

The first full route took the tree database (record cts-first) through global
route, setup repair on global-route parasitics, fill and detailed route on M2
to M7 (commit 653b5ae, 8 threads).

Two starts failed on the way and were fixed before this pass. Fill stopped
with DPL-0050 ("No fillers found for SLVTN") because the SLVT cells from repair
need fill of their own implant, so the fill list now has each Vt's filler and
decap cells. The router then refused its old layer options (DRT-0509), and the
layers now come from ``set_routing_layers`` alone. A hold repair on
global-route parasitics ran for over ten minutes on 5,308 endpoints before it
was stopped; hold now goes to the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 0 (27.8% of the tracks used, M3 the busiest at 39.5%)
   * - Setup WNS / TNS at global route, SS
     - +11.5 ps / 0
   * - Detailed route
     - 0 violations after 8 iterations, 41 min (30,048 after the first)
   * - Wire length, vias
     - 792,329 um (M2 118,413, M3 241,340, M4 175,377, M5 107,322, M6 134,645,
       M7 15,229), 724,215 vias
   * - Setup WNS / TNS, SS, extracted by OpenROAD
     - -26.7 ps / -62.8 ps
   * - Hold WNS / TNS, FF, extracted by OpenROAD
     - -80.7 ps / -50,192 ps
   * - Cell area, utilization (fill not counted)
     - 20,683 um2, 52%

The setup misses moved from +11.5 ps at global route to -26.7 ps once
extracted, and the hold misses are the scan links left from the tree stage.
Sign-off's own extraction and timing on this database are in the sign-off
record.
