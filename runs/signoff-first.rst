First whole sign-off run
========================

``signoff run signoff/smem.toml -j 8`` ran once on the first routed database
(``9_final.odb``, the routed database of record route-first, passed on
unchanged by the ECO stage because 2,444 endpoints failed, more than an ECO
round serves) and on its GDS, in both modes (func, shift) at SS, TT and FF with
sign-off's own extraction. Scripts of commit e95f6e1. The verdict:

::

   SIGNOFF FAIL smem (not signed off): 23 passed; failed: drc, lvs, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants (29 of 30 and 20 of 20), gatesim
(18 runs on the synthesized and the final netlist), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (no router marker, no
open or short), power, ir, corners, parasitics, sdc, constrained, exceptions,
goals.

What failed, in the tool's own words:

::

   fail setup/func/SS: -0.004012 ns (at least 0), p1_address[66]_reg/QN to merged[0]_reg/D;
        4 of 26221 endpoints miss, by 0.01176 ns in all
   fail hold/func/FF: -0.079711 ns (at least 0), u_forward.g_link1[0].payload_q[113]_reg/QN
        to u_forward.g_link1[6].payload_q[22]_reg/SI; 2156 of 26218 endpoints miss, by 39.42 ns in all
   fail slew/func/TT: 129.17 ps (at most 60), forward_in[722]_reg/CLK; 27 of 12510 pins over
   fail slew/func/SS: 184 pins over; worst g_bank[7].u_bank.u_sram_gate.u_icg/GCLK 0.4369 ns
        (at most 0.32), g_bank[6].u_bank.u_sram_gate.u_icg/GCLK 0.3944 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between: reg_ack, reg_req,
        reg_rst_n, reg_wdata[1], reg_wdata[2] and 12 more
   fail gds/cells: 176368 cells differ between the GDS and the database: place2621
        (BUFx2_ASAP7_75t_L) is not at its place in the GDS, ...
   error run: runs/signoff.csv has no row for smem: run once with --record, and commit it

Diagnosis and what followed:

* drc and lvs failed on the GDS, not on the layout: the stream's technology
  file named only the technology LEF, so KLayout placed every flipped (FS)
  instance at its row edge instead of its origin. The GDS rule now writes a
  technology file with every cell LEF (commit 1e22c78). On the GDS streamed
  again, ``--only drc,lvs`` passed both: lvs 7 of 7 (no device extracted, since
  ASAP7 has no LVS deck; metal and vias traced to the cells' pins) and drc 3 of
  3 on 87 of the die's 435 windows, with 30,029 markers in the 13 rules that
  stock blocks break too, which are not judged.
* Hold at every corner, in both modes: scan links between flip-flops on
  different gated clock branches, as in record cts-first. 203 endpoints miss at
  SS, 759 at TT, 2,156 at FF.
* Setup at SS: four paths from the P1 address registers into the sorter's merge
  count, 4 ps short after extraction.
* Clock slew at TT (27 pins at 129 ps against 60): the delay buffers that
  balance the gated branches are BUFx2 cells driving whole branches.
* Data slew (184 pins at SS), worst at the SRAM clock-gate outputs (437 ps),
  which were hung on the tree after it was built and never buffered.
* Port buffers: the flow inserts no buffer at the register-port and reset
  pins.
* record: ``runs/signoff.csv`` did not exist. It was then written by
  ``signoff run --only size,placement,routing,slack,clocks,power,ir --record``
  on the same database, with the same slack, power and area figures as the
  whole run (9 figures recorded).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func SS / TT / FF
     - -4.0 / +111.4 / +172.2 ps
   * - Hold WNS, func SS / TT / FF
     - -65.4 / -71.7 / -79.7 ps
   * - Setup WNS, shift SS
     - +362.9 ps
   * - Clock latency, skew (sign-off's figures)
     - 410 ps, 154 ps
   * - Port skew
     - 42.8 ps
   * - Power (workload, TT), of which SRAMs
     - 108.7 mW, 63.6 mW
   * - Static IR drop, worst rail
     - 10.1 mV, 1.44% (limit 3%)
   * - Wire length
     - 792,329 um
   * - Placed cells (no fill or taps), cell area, utilization
     - 62,231, 9,268 um2, 51.7%

Own checks on the same netlist and GDS (``make own-checks``): scan flush 17
passed, four-state run 7 passed, Vt mix 1 passed (SLVT 3.8%), GDS layers 8
passed.

The picture ``final.png`` shows the routed block with its signal wiring.
