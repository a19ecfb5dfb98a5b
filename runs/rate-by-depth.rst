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

Second run: one block and the two-block bench
---------------------------------------------

``make rate`` of commit 0683348 (RTL of commit 5277c23, ``RETURN_DEPTH``
default 2) also builds the two-block bench with its blocks set to each depth
in a scratch copy. Its two blocks sit behind a sequencer that keeps the rule
of the interface note (Several blocks on one sequencer), and its stream is 12
one-round indexed vectors. The one-block columns are the workload runs above.

.. code-block:: text

   RETURN_DEPTH  one block, one round       one block, two rounds       array, one round
   1             8.00                       9.00                        8.09 (gap check fails, as it must)
   2             4.00                       4.50                        5.00
   3             4.00                       4.00                        5.00
   4             4.00                       4.00                        5.00

Every one-block run ended in BENCH PASS and every two-block run from depth 2
on in ``PASS smem_array_tb``. The two-block bench asserts the five-cycle gap
of the rule, so at depth 1, where each vector waits for the single entry, its
run fails on that gap and on nothing else, which the script requires. Both
blocks gave the same figure at every depth. No bench runs a two-round stream
in the array; behind the rule such a stream is taken max(*R*, 2) + 3 = 5
cycles apart at depth 2 and up (plan, Size), which is derived, not measured.
