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

ECO at b589c0d
--------------

The session that followed ran ``make eco FLOW_VARIANT=r12 JOBS=12`` again
from its start at b589c0d (10:53 to 12:45 UTC). The repair session gave
the figures above once more, and the clock check judged the clock route:

::

  [INFO FLW-0913] Clock route of 1008 nets: 37 markers; on a clock net with another clock net 0, with a signal net or its pin 0, with a supply 0, with an unnamed shape 0, within one clock net 37 (release 1.0: 36); 0 elsewhere. 6 nets unrouted or with met1 or met2 beyond a pin stub, 0 clock nets over the antenna ratio.
  [INFO FLW-0915] The clock route fails its check, so the ECO falls back to the whole route of every net.

The whole route of every net ended at 0 violations; its antenna rounds
inserted 820, 50, 9 and 1 diodes, each route after them ended at 0
violations, and the check after routing found no antenna violation. The
route and its rounds took 92 minutes (5,506 s, 12 threads), and 774 of the
1,008 clock nets above the leaves have met1 or met2 beyond a pin stub on
it, as on every whole route. The routed state was kept
(eco_routed.odb). Slew round 0 judged it on its own extraction:

::

  [INFO FLW-0983] Slew round 0, extracted: 5129 slew misses over 0.60 ns and 1 capacitance violations, functional setup 0.016 ns, hold 0.024 ns.
  [INFO FLW-0917] Slew round 0: 597 nets over 0.60 ns, 523 drivers resized, 171 buffers at the loads of 74 nets, 0 nets left as they are:

and stopped in the round's legalisation (DPL-0036): 8 of 694 new and
resized cells found no place with every unchanged cell locked. Seven of
them lie in the rows between the die's south edge and the second
return-buffer SRAM (x 1,690 to 1,750 um, y 43 to 65 um), buffers of drive
8 to 16 driven by the retimer's write-data registers; a probe of the
routed state measured 73% of those rows' area taken there (63 to 68% on
either side), with 250 antenna diodes in 150 um of row.

30c7bd1 mends the cause and saves the route for the next attempt:

* the legalisation of a slew round frees the unchanged cells within 20 um
  of the cells that the placer names, then 40 and 80 um, and routes their
  nets again in the round (``eco_legalise_widening``, FLW-0926);
* the slew rounds move to eco_slew.tcl, and the whole route's state is
  kept with the hash of every input but that file; ``make eco`` starts the
  finish session from it (ECO_RESUME=1) when that hash is unchanged. For
  this run the hash file was written by hand, with the command that
  eco.mk uses, since the state had been made by b589c0d's eco.tcl, which
  differs from 30c7bd1's only in the source line of eco_slew.tcl and in
  the resume and hash code (``git diff b589c0d 30c7bd1 --
  flow/scripts/eco.tcl``).

Resumed ECO at 30c7bd1
----------------------

Slew round 0 read the same figures as above (5,129 misses, 597 nets), and
the legalisation now passed:

::

  [WARNING FLW-0926] Slew round 0: 8 cells found no place with the unchanged cells locked; 366 unchanged cells within 20 um of them are left free (attempt 1).
  [INFO FLW-0926] Slew round 0: legalised with 366 unchanged cells left free near the cells that found no place.
  [INFO FLW-0988] Slew round 0: 171 cells added, 1505 nets changed.
  [INFO FLW-0983] Slew round 0, before routing: 1270 slew misses over 0.60 ns and 0 capacitance violations, functional setup -0.023 ns, hold 0.024 ns.

(the figures before routing are on the placement estimate for the changed
nets). The round's detailed route then stopped eight times on DRT-1010,
"Unsupported non-orthogonal wire", on 229 nets in all (96, 57, 35, 20,
13, 4, 2 and 2 a call), and the stage ended with "detailed routing
stopped eight times on pins without access points or on non-orthogonal
wires". Read back from the database, the router takes a path that starts
at a point with an extension as a diagonal piece: on the port net
dfi_cas_n_p3 the database's path runs from (2454.33, 1.70) to (2454.33,
2.38), and the router read (2454.33, 1.70) to (2453.87, 2.38), the first
point of the next path. A probe of the routed state found such a point in
the wires of 2,517 nets, all 229 named nets among them. This is the
read-back failure that the signal session's comment in eco.tcl describes,
and the reason why the slew rounds otherwise run in the session that
routed.

efeb5bd scans a resumed session's wires for such points and takes those
nets' wires away in the first slew round, after the round has judged
them, so that they are routed again from their guides (eco_slew.tcl,
FLW-0927).

A second resumed attempt at efeb5bd started at 15:54 UTC. Slew round 0
again legalised with 366 unchanged cells freed, and took the wires of the
2,517 listed nets away (FLW-0927). Its global route of those nets and the
round's 1,505 changed nets had not ended when this record was written at
16:35, 40 minutes in: it had disabled the clock rule on six clock nets,
which are among the listed nets, to reduce congestion (GRT-0273, among
them ring_clk_centre_net_0 and _1 and u_ring/payload_clk_copy63). Whether the round's detailed route
passes the point where the first resumed attempt stopped is not known;
the session ended with the run.

Next: ``make eco FLOW_VARIANT=r12 JOBS=12`` in /work/main. With the kept
route and its hash file in build/ it resumes from eco_routed.odb; on an
empty build folder it runs the repair session, the clock check and the
whole route again (about 2 hours at 12 threads) and the slew rounds in
the same session, where no wire is read back. If the resumed route again
meets DRT-1010 or loses the clock rule on clock nets, the ECO is to run
from its start. Then ``make views FLOW_VARIANT=r12_eco``, the views into
``handoff/``, ``make signoff FLOW_VARIANT=r12 JOBS=12`` with its record,
and ``signoff run --release``.

Set aside
---------

Run r12 was set aside before that ECO was run again: the entry age was
widened (655cd3a, design review row 38), which changes the netlist at the
built ``QUEUE_DEPTH``, so release 1.1 is laid out again from synthesis as
run r13 (runs/r13.rst). The ECO scripts of 30c7bd1 and efeb5bd stay in
the flow, which run r13's ECO uses.
