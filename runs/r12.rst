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

   * - detailed routing
     - 154 min
     - 48%
     -
     - 0 violations; antenna rounds 449, 93, 30, 5 and 3 pins, 3 left
   * - finish, GDS
     - 7 min
     - 48%
     - +0.15 (routed, platform's extraction)
     - 1 hold violation in the stage's report

The tree stage's own report reads -3.25 ns, from before the repair in
its hook, as in earlier runs. The figures come from the flow's reports and
logs of this run (``build/flow/logs/sky130hd/ddrc/r12``).

ECO
---

``make eco FLOW_VARIANT=r12 JOBS=12`` (the ECO scripts of 26202fc, unchanged
since run r11's last ECO at 2d048bc) started at 09:43 after the sign-off
command's extraction of the routed database (parasitics, 255 s). The repair
session read these figures on sign-off's parasitics and finished in 16
minutes:

::

  [INFO FLW-0983] Input: 4761 slew misses over 0.75 ns and 5 capacitance violations, functional setup -0.100 ns, hold -0.006 ns.
  [INFO FLW-0996] Nets over the slew limit on their extracted wires get 148 buffers at their loads.
  [INFO FLW-0997] 149 output pins over 100 um from their drivers get a buffer at the pin.
  [INFO FLW-0988] Repairs: 455 cells added, 3224 nets changed.
  [INFO FLW-0983] Repairs, before routing: 0 slew misses over 0.75 ns and 0 capacitance violations, functional setup 0.111 ns, hold 0.037 ns.
  [INFO FLW-0973] Clock route eco, round 0: 0 nets unrouted, 6 nets with met1 or met2 beyond a pin stub.

The clock check, the whole route and the slew rounds were still running
when this record was written, so run r12 has no ECO database, no views
and no sign-off figures yet. Next: let ``make eco`` end (the clock check,
then the whole route and its antenna rounds, about an hour, then up to five
slew rounds of 13 to 20 minutes), then ``make views FLOW_VARIANT=r12_eco``,
copy the views into ``handoff/`` and commit, ``make signoff
FLOW_VARIANT=r12 JOBS=12`` and its record, and ``signoff run --release``.

Not run: the flow checks (clock report, clock routing report, outline,
SDC and pin-order checks) on the routed database, which ``make signoff``
runs on the ECO's result.
