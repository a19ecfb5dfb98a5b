Indexed rate by return depth
============================

``make rate`` builds the testbench with the RTL's ``RETURN_DEPTH`` default set
to 1, 2, 3 and 4 in scratch copies and runs the workload, which ends with a
stream of one-round indexed vectors (lane-private histogram bins). The same run
with ``+two_round_stream`` adds 41 stride-2 vectors of two rounds each. All runs
ended in BENCH PASS (RTL of commit 3527c49).

.. list-table::
   :header-rows: 1

   * - ``RETURN_DEPTH``
     - Cycles per vector, one round
     - Cycles per vector, two rounds
   * - 1
     - 8.00
     - 9.00
   * - 2
     - 4.00
     - 4.50
   * - 3
     - 4.00
     - 4.00
   * - 4
     - 4.00
     - 4.00

This matches the plan's table. An entry is held for *R* + 7 edges, and the
sorter accepts one vector in max(*R*, 2) + 2 cycles, so depth 2 already reaches
the sorter's rate for one-round vectors and depth 3 for two-round vectors. The
requirement's figure of about five cycles at depth 2 assumed one more edge of
entry holding.
