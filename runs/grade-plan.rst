Grade plan: release 4.0's database at 833 ps
============================================

The 1.2 GHz grade's plan (plan, 1.2 GHz speed grade) starts from this
timing. The database is release 4.0's final database of the third clean
build (``make signoff`` at commit 7d576fa, 8 threads; record
eco2-third-build), whose setup at 909 ps was +38.3 ps at SS. Nothing was
rebuilt for this record.

What was run
------------

* ``signoff run signoff/smem_1200.toml --only timing`` on that build: sign-off's
  own extraction and timing at 833 ps, every corner and mode.
* ``flow/grade_paths.tcl`` at SS, TT and FF, one corner a session, on the
  same extraction, with every setup endpoint below 15 ps listed, and
  ``flow/grade_classes.py`` on the three lists (``make grade-classes`` runs
  both on a final database).
* Four synthesis trials of the RTL with ECO 2 in (ABC delay target 833 and
  700 ps, each with the default Brent-Kung adders and with Sklansky).

Sign-off at 833 ps
------------------

Excerpt of the ``slack`` check:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.037671 ns (at least 0), p1_address[22]_reg/QN to merged[1]_reg/D;
              37 of 26476 endpoints miss, by 0.7568 ns in all
   setup/func/TT  +0.061386 ns, seq_mode[1] to g_input_lane[6].u_gate.u_icg/ENA
   setup/func/FF  +0.11123 ns, seq_mode[1] to g_input_lane[7].u_gate.u_icg_copy_1/ENA
   output_setup/func/SS  +0.035525 ns, core_rst_n_sync_reg/QN to seq_stall
   hold/func/FF  +0.008027 ns, g_input_lane[2].wdata_q[71]_reg/QN to forward_in[345]_reg/D

Electrical, parasitics and corners passed. Hold does not depend on the core
period, and held at every corner.

Classes below 15 ps
-------------------

51 endpoints at SS, none at TT or FF. "Cells / wires" splits the worst
path's data delay, from the launching register's output (or the input port) to the endpoint.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Below 0
     - Worst (ps)
     - Worst path
     - Cells / wires (ps)
     - Levels
   * - stage: sorter CM
     - 3
     - 3
     - -37.7
     - ``p1_address[22]_reg/QN`` to ``merged[1]_reg/D``
     - 658 / 22 (97% cells)
     - 15
   * - clock-gate (u_agen)
     - 14
     - 10
     - -36.7
     - ``p0_irregular_reg/QN`` to ``u_agen.g_lane[5].u_gate.u_icg_copy_4/ENA``
     - 535 / 94 (85% cells)
     - 9
   * - port (seq_mode to clock-gate enables)
     - 16
     - 16
     - -34.8
     - ``seq_mode[1]`` to ``g_input_lane[0].u_gate.u_icg/ENA``
     - 152 / 55 (73% cells)
     - 6
   * - stage: register block
     - 11
     - 7
     - -34.2
     - ``p0_fast_reg/QN`` to ``u_regs.linear_count[31]_reg/D``
     - 687 / 40 (94% cells)
     - 15
   * - stage: P1 lane addresses and payload
     - 6
     - 1
     - -5.4
     - ``p0_irregular_reg/QN`` to ``forward_in[893]_reg/D``
     - 581 / 136 (81% cells)
     - 9
   * - port (seq_stride to stall_q_reg)
     - 1
     - 0
     - 3.6
     - ``seq_stride[0]`` to ``stall_q_reg/D``
     - 254 / 26 (91% cells)
     - 5

Synthesis trials
----------------

.. list-table::
   :header-rows: 1

   * - ABC target
     - Adders
     - ABC delay (ps)
     - Cell area (um2, with SRAMs)
   * - 833
     - Brent-Kung
     - 744.1
     - 17,898.1
   * - 833
     - Sklansky
     - 744.1
     - 17,897.1
   * - 700
     - Brent-Kung
     - 717.6
     - 17,898.1
   * - 700
     - Sklansky
     - 715.1
     - 17,897.1

Release 4.0's synthesis at 909 ps gave 740.3 ps and 17,894.2 um2. ABC sees
every input at time zero and no wire, so it cannot see the port and fanout
paths above, and the targets move its delay by 4% at most. The build keeps
833 ps and the default adders.

What was not run
----------------

No layout was built for this record, and the shift mode's classes were not
listed (shift setup kept +153 ps at SS).
