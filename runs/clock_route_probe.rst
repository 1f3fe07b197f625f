Clock route under windows (fourth attempt at the clock routing report)
======================================================================

The clock routing report allows a clock net above the leaf buffers only
via stacks and pin stubs of at most 2.86 um on met1 and met2. Run
final_eco fails it on 487 of 857 nets (6.80 mm, longest 51.8 um). Three
attempts had missed it: the rule off in global routing (run base), the rule
on with the clock layers met3 and met4 (run closing), and the global
router's guides below met3 cut to the stub (run final). This record is the
fourth: route those nets first and alone, with met1 and met2 blocked
outside windows at their pins, then the other nets around them
(specification, section "Clock route under windows").

Every probe below started from a copy of run final_eco's routed ECO state
(``eco_routed.odb``) with every wire removed, so that the router met the
same guides as the ECO. None of them changed a flow result. The scratch
probes ran scripts of the working tree in between commits; their setup is
given with each, and the figures are read from their logs. The committed
probe is ``make clock-route-probe`` (flow/scripts/clock_route_probe.tcl).

Clock nets alone
----------------

Figures after the route (or after the rounds shown), counted by the report's
rule (``ddrc_clock_route_misses``, and the report itself where it says so).

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Setup (threads)
     - Nets with exceptions
     - Router violations, remarks
   * - plain detailed route, no blockages (12)
     - 458 (report)
     - 0; 790 segments beyond a stub, 4.3 mm, longest 39.7 um
   * - one round, windows 1.0 um around each pin (12)
     - 67 (report)
     - 0; 89 segments, 0.3 mm, longest 12.1 um; 3 min
   * - one round, windows 0.4 um around each pin (12)
     - 32 (report)
     - 31 after 64 rounds of repair (30 met3 spacing to the grid's via
       stacks, 1 short); 18.5 min
   * - rounds by the parity of the depth below the port, first round of 410 nets (5)
     - 28, then 29 with met1 pins of other cells opened
     - not read
   * - rounds by overlapping windows (6 rounds), first round of 344 nets (5)
     - 4
     - not read; the segments were 3.1 to 3.2 um, along a clkbuf_16 output
       or between a diode and the pin beside it
   * - the same with windows cut into pieces of 2.80 um (6, then 5)
     - 0
     - 37 after 3 rounds of repair (34 shorts at access-point via pads
       beside the cuts), still 37 at the 61st, when it was stopped
   * - windows at the preferred access points, 1.2 um each way (7)
     - 0
     - 11 from the fourth round of repair on, met3 spacing to the grid's
       pads; stopped
   * - the same, with the window opened 2.4 um away from a grid pad (7)
     - 1
     - 15 (first round of 344 nets)

Signal nets around the kept clock wires
---------------------------------------

On the result of the one-round probe with 1.0 um windows (67 nets with
exceptions, 0 violations), the saved guides of every other net were put
back and the detailed router run again:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Setup (threads)
     - Result
   * - clock nets keep their guides, rule on (10)
     - 0 violations after 13 rounds; but the router routed the clock nets
       again from their guides: 420 nets fail the report (31.3 mm beyond a
       stub, longest 87.1 um)
   * - clock nets' guides set aside, rule on (10)
     - 61,510 violations in the first round, 3,902 in the sixth and 3,411
       in the eleventh (run final_eco's whole route had 569 in its sixth);
       stopped
   * - guides set aside, rule on, halos 0.30 to 0.35 um (5)
     - 158,643 in the first round; stopped
   * - guides set aside, rule lifted, halos 0.30 to 0.35 um (8)
     - 57,152 in the first round and 2,267 in the sixth; 793, 734, 570 and
       568 in the last four read; stopped

Run s7: the route inside the ECO
--------------------------------

``make signoff FLOW_VARIANT=final JOBS=12 ECO_SIGNOFF=build/signoff-record``
at 075d954, in the fresh clone of run final, with the ECO routing the clock
nets first (access-point windows, rounds by overlap) and then the signal
nets around them. It was stopped 50 minutes into the ECO stage, before the
signal route, and the clone's run final_eco results were restored from a
copy. The ECO log was overwritten by that restore; the figures below were
read from it and from the round reports while it ran.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets
     - Nets with exceptions
     - Router violations after 20 rounds of repair
   * - 1
     - 519
     - 3
     - 31
   * - 2
     - 282
     - 5
     - 1,972
   * - 3
     - 55
     - 1
     - 5,588
   * - 4
     - 1
     - (not read)
     - 9,581
   * - second pass, first round
     - 210 of the 461 nets named in the violations
     - 1
     - 10,531

From the second round on, most violations were shorts at the new nets'
access-point via pads (4,926 of the 10,531 name one net only, 2,577 name a
net and a blockage), which the router did not mend. The kept clock nets had
no guides in those calls. A kept net that keeps its guides is routed again
instead (the first signal probe above). The router therefore holds no
routed net fixed in either way, and the ECO went back to release 1.0's
routing (5716195).

Committed probe
---------------

``make clock-route-probe FLOW_VARIANT=final_eco JOBS=12
PROBE_ODB=.../final_eco/eco_routed.odb`` (clock nets only, twenty rounds of
repair per round):

It ran in the fresh clone of run final at 499de02, in 30 minutes at 12
threads, and repeated run s7's clock rounds exactly:

::

  [INFO FLW-0968] 857 nets in 4 rounds
  [INFO FLW-0973] Clock route probe, round 0: 0 nets unrouted, 3 nets with met1 or met2 beyond a pin stub.
  [INFO FLW-0973] Clock route probe, round 1: 0 nets unrouted, 5 nets with met1 or met2 beyond a pin stub.
  [INFO FLW-0973] Clock route probe, round 2: 0 nets unrouted, 1 nets with met1 or met2 beyond a pin stub.
  [INFO FLW-0973] Clock route probe, round 3: 0 nets unrouted, 0 nets with met1 or met2 beyond a pin stub.
  PROBE clock route, route_drc_0: 31 violations
  PROBE clock route, route_drc_1: 1972 violations
  PROBE clock route, route_drc_2: 5588 violations
  PROBE clock route, route_drc_3: 9581 violations
  PROBE clock route: 11 clock nets with 39 met1 or met2 segments beyond a pin stub

Our clock routing report on the probe's database (clock nets only, no
signal net routed):

::

  857 clock nets above the leaf buffers, 132880 um routed, 11 with exceptions
    met1/met2: 4260 stubs (2761.0 um), 39 other segments (55.5 um, longest 6.12 um)
  CLOCK ROUTE REPORT FAIL (11)

So the windows bring the exceptions from 487 nets (6.80 mm, longest
51.8 um) to 11 nets (55.5 um, longest 6.12 um), but only with 9,581 router
violations on the clock wires, and before any signal net is routed.

Clock wires held as special wiring (scratch probes)
---------------------------------------------------

On the result of the one-round probe with 1.0 um windows, each of the 857
clock nets got special wiring copied from its wire (16,493 rectangles and
11,484 vias), lost its guides and rule, and was marked special; halos from
0.30 to 0.35 um stood around its met3 and met4 shapes (30,360
blockages), and the saved guides of every other net were put back.

* With the regular wires removed (7 threads, 20 rounds of repair), the
  signal route followed a whole route's course: 56,307, 32,557, 29,886,
  6,312, 1,583, 588 violations in its first six rounds (run final_eco's
  whole route: 56,843, 32,274, 29,295, 6,234, 1,682, 569), and 33 after
  the twenty-first, each between a signal net and a clock net. The router then stopped while writing its result: DRT-0300,
  "Preferred access point is not found".
* With the regular wires kept as well (8 threads, 3 rounds), the counts
  were the same round by round, so the router ignored the regular wires of
  special nets, and it crashed while writing its result, in
  ``dbITerm::setAccessPoint`` called from ``updateDbAccessPoints``.

So special wiring holds the clock wires through a signal route, which kept
wires could not do, but the router fails when it writes access points back
for the pins of special nets. Two things stay untried: disconnecting the
clock nets' pins for that route and connecting them again after it, and a
session read from DEF with the clock nets in its special nets, whose
wiring is spliced back as regular wiring afterwards. Where the 33 remaining
violations lie was not read.
