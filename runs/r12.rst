Run r12
=======

Run r12 is the layout of release 1.1. It takes the RTL of 26202fc, which
mends the four faults of design review rows 34 to 37 (the critical
requester of each rank and direction, no transfer start during a ring
reset, ``rd_align`` 3 in the load judge, and the payload exception taken
from the payload clock gate), through the flow of run r11 with detailed
routing at 12 threads (cdb0b55). The RTL change touches the sequencer, the
intake and the ring, so the layout is built again from synthesis: an ECO
of release 1.0's routed database would have had to rewrite the slot
decision. It was started with ``make finish FLOW_VARIANT=r12 JOBS=12``
and ``make eco FLOW_VARIANT=r12 JOBS=12`` in the main checkout, on an
empty build folder (the machine had been replaced).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Stage
     - Time
     - Design area
     - Setup at ss (ns)
     - Note
   * - synthesis
     - 1.3 min
     - 43%
     -
     - 2,426,010 um2 with the macros
   * - floorplan, taps, grid
     - 1 min
     - 45%
     -
     -
   * - global placement
     - 9.8 min
     - 45%
     - +0.90 (ideal clocks)
     - ctl_clk period_min 11.60 ns
   * - placement repair, detailed placement
     - 10.4 min
     - 47%
     - +0.18 (ideal clocks)
     - the worst paths start at the scan_en port
   * - clock tree
     - 5.9 min
     - 47%
     - +0.08, hold +0.05
     - 2,436 clock cells, 2,436 diodes; 333 hold buffers
   * - global route with repair
     - 16.9 min
     - 48%
     - -0.00, hold +0.04
     - no overflow; 707 endpoints at -0.592 ns before the repair

The tree stage's own report reads -3.25 ns, from before the repair in
its hook, as in earlier runs. The figures come from the flow's reports and
logs of this run (``build/flow/logs/sky130hd/ddrc/r12``).
