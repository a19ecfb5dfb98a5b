Own checks and their failing inputs
===================================

Each check the project writes was run once on an input made to fail it. The
``-fault`` targets repeat the failing runs on demand; ``check-targets`` repeats
its failing run in every CI run.

.. list-table::
   :header-rows: 1

   * - Check
     - Passing run
     - Failing input
     - What it printed
   * - ``check-placed``: supplies
     - floorplan B, commit 10b36ab: 0 supply pins off their net
     - first placed database of floorplan B, before ``global_connect`` was
       added after repair
     - ``supply pins not on a supply net: 6778``
   * - ``check-placed``: constraints
     - flow constraints: no STA warning, ``check_setup`` clean
     - a constraint file naming a port and a pin that do not exist, and the
       first functional set, whose reset pins had no input delay
     - ``[WARNING STA-0366] port 'nothere' not found.``,
       ``Warning: There are 2 unconstrained endpoints.``
   * - ``check-targets``
     - 53 passed, 0 failed
     - the pin file with ``pe_valid[0]`` and ``pe_store[0]`` swapped (made by
       make in every run)
     - ``FAIL pins/order/S``, ``FAIL pins/pe_store[0]: on layer M3, expected
       edge S and layer M5``
   * - ``scan-flush``
     - placed netlist: 17 passed, chains of 1,780 (seven) and 50 flops
     - a copy with one scan input cut in chain 3 and one scan enable tied low
       in chain 5
     - 13 passed, 4 failed
   * - ``xcheck``
     - placed netlist: 7 passed, no unknown control output after reset
     - a copy with the core reset synchronizer's output undriven
     - 0 passed, 7 failed, ``seq_stall`` unknown from cycle 2
   * - ``vt-mix``
     - placed database: 3 of 56,636 instances SLVT
     - a copy with every third LVT cell swapped to SLVT
     - 33.33%, failed
   * - ``gds-layers``
     - small test layouts and a GDS streamed from the placed design: 8 passed
     - a layout with one M8 rectangle, and one with a signal pin on M7
     - ``layers/M8`` and ``pins/M7`` failed

The port-register skew is not an own check: sign-off's ``clocks`` check
measures it against the mean clock arrival, and the project does not copy a
sign-off check.
