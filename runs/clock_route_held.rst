Clock nets held as special nets (fifth attempt at the clock routing report)
===========================================================================

The fourth attempt routed the clock nets above the leaf buffers first,
under met1/met2 windows at their pins, and its first round nearly met the
clock routing report (3 of 519 nets). It failed because the detailed router
does not keep a net that an earlier call routed (runs/clock_route_probe.rst).
Clock wires held as special wiring stayed in place through a signal route,
but the router then failed while writing access points for the special
nets' pins (DRT-0300, or a crash in dbITerm::setAccessPoint).

This attempt holds each routed clock net as a special net with its pins
disconnected for every later call of the router, and puts it back after
the call (``ddrc_hold_clock_nets`` and ``ddrc_release_clock_nets`` in
flow/scripts/clock_route.tcl). The ECO stage routed this way at 1397752,
c9470c8 and 89f5e81, and is back at release 1.0's route since, so that
``make signoff`` builds release 1.0 again (specification, section "Clock
route under windows").

Scratch probes
--------------

Both probes started from the saved one-round clock route of the fourth
attempt (1.0 um windows, 67 nets with exceptions, 0 violations), with the
saved guides of every other net put back, at 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setup
     - Result
   * - held as special wiring, pins disconnected (dont_touch cleared on
       2,144 instances and set again), database wires kept, halos 0.30 to
       0.35 um, two rounds of the router
     - The router finished and wrote its results: no DRT-0300 and no crash.
       But it rewrote the database wires of every net it read, special ones
       too: all 857 held nets came back with no wires or with other wires.
   * - the same with the procedures of 1397752, which detach the database
       wires for the call and attach them again; one round of the router
     - 56,461 violations after the round. Every held net came back with
       its wires unchanged (shape count per net), its rule, guides and
       dont_touch; 67 nets with exceptions before and after.

Rounds of the clock route with holding
--------------------------------------

Run s8a was ``make signoff`` at 1397752 in a fresh clone with run final's
flow results copied in. It was stopped in the clock route's round 1, whose
router count stayed at about 6,290 from the 14th of its 20 rounds of
repair. A scratch run of the same rounds on run final_eco's ECO state with
every wire removed (20 rounds of repair each, 12 threads) wrote round 1's
report, which we sorted by the markers' sources:

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Sources of the marker
     - Markers
     - Reading
   * - one held net, alone or with one of its own pins (1,313 Recheck, 80
       li1 shorts, 76 li1 min-area and others)
     - 1,526
     - the held net's via on its own disconnected pin; gone once the pin
       is connected again
   * - one net of the round, with no other source
     - 1,455
     - not read
   * - a net of the round and the window blockages
     - 337
     - gone once the blockages are removed
   * - a net of the round and VDD or VSS (92 met1 shorts, 30 met3 spacing)
     - 122
     - real; the windows leave a few nets no legal way to their pins
   * - two clock nets
     - 14
     - real
   * - others
     - 5
     -

The router cannot clear a marker at a held net's own pin, so every route
with held nets runs to its last round of repair. The ECO therefore counts
those markers apart and follows the held route with a route of every net,
pins connected, which judges and mends the result (c9470c8). The antenna
rounds route with the clock nets connected, since held nets would keep each
of them to its last round.

Run s8b (``make signoff`` at c9470c8, stopped): the clock route took
2,140 s with 12 rounds of repair per call. Rounds 0 to 3 routed 519, 282,
55 and 1 nets and left 3, 5, 1 and 0 of them with exceptions; routed again
alone, 5 of those 9 still had them. The signal route that followed in the
same session began its first round at the 32,615 markers of the last clock
call, and after 14 min 59 s it had done a tenth of that round, against 23 s
for a tenth in the fresh session of the scratch probe. It was stopped, and
the ECO now runs in three sessions (89f5e81): the clock route, the signal
route around the held clock nets, and a route of every net with the
antenna rounds and fill.

Run s8
------

Run s8 was ``make signoff FLOW_VARIANT=final JOBS=12`` at 89f5e81 in the
same clone, with 12 threads. Its first session repeated run s8b's clock
route exactly (the same rounds, figures and 2,140 s) and wrote the clock
nets back in place, with their pins, rule and guides. Lines from the logs:

.. code-block:: text

   [INFO FLW-0973] Clock route eco, round 0: 0 nets unrouted, 3 nets with met1 or met2 beyond a pin stub.
   [INFO FLW-0973] Clock route eco, round 1: 0 nets unrouted, 5 nets with met1 or met2 beyond a pin stub.
   [INFO FLW-0973] Clock route eco, round 2: 0 nets unrouted, 1 nets with met1 or met2 beyond a pin stub.
   [INFO FLW-0973] Clock route eco, round 3: 0 nets unrouted, 0 nets with met1 or met2 beyond a pin stub.
   [INFO FLW-0959] Clock route eco, pass 0: 9 nets routed again, 5 left with met1 or met2 beyond a pin stub.
   [INFO FLW-0967] Route eco_signals: 33563 halo blockages around 857 routed clock nets.
   [INFO FLW-0978] The signal route left 39 violations besides those at the held nets' own pins.
   [WARNING FLW-0978] That route left 4470 violations; every net is routed again from its guides.

The second session held all 857 clock nets and routed the signal nets
around them, 30 rounds of repair in 2,065 s. Its counts fell as in a whole
route (57,944, 33,671, 31,609, 6,561, 2,061, 758, 300 in the first rounds,
43 at the 15th) and ended at 39: 29 shorts and 10 spacing violations, 37 of
them between a signal net and a clock net (read from its report before the
third session wrote over it). No marker at a held net's own
pin was reported in this fresh session.

The third session routed every net once more with the clock nets connected
and their rule on. Two flops' RESET_B pins had no access point
(DRT-1231), so their nets lost their wires twice and the router started
again. Its count was 4,498 after the first round and 4,470 from the second
round to the 64th. The report (saved before the fallback overwrote it):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Markers
     - Count
   * - met3 spacing
     - 4,147 of 4,470 (4,295 of all markers on met3)
   * - with one clock net as the only source
     - 3,551
   * - between two clock nets
     - 505
   * - between a signal net and a clock net
     - 363

The ECO then removed every wire and started its whole route, the route of
release 1.0, and the run was stopped there, since that route can only
give release 1.0's result again.

The cause lies in the clock route. The router's own check
(``drt::check_drc``, 7 threads, on the first session's database with only
the clock nets routed) finds 568 violations: 249 between two clock nets,
113 between a clock net and the grid, 115 with one clock net alone, 70
between a clock net and a signal pin and 21 others; 441 of them on met3.
On the second session's database it finds the same clock violations and
the signal route's own. A net of a later round was routed against the
held wires of earlier rounds, which carry no rule, and against the windows'
blockages, and the router left such conflicts in its last round of repair
(round 1's report above: 1,455 markers with one net of the round as the
only source). With the rule back on every clock net, its spacing between
nets of different rounds is broken in thousands of places, and the router
does not mend them.

Clock nets routed once more together
------------------------------------

A scratch probe took the first session's database (clock nets routed in
rounds and put back, with their rule and guides) and routed the 857 clock
nets once more in one call of the router, with the windows of every net in
place, the signal nets' guides set aside and 30 rounds of repair at most
(a copy of ``ddrc_route_clock_nets`` with one round and the wires kept;
12 threads). The router mended the conflicts between rounds: 4,416
violations after its first round, 69 after the fourth, 0 after the eighth,
in 225 s. Its check then finds 2 violations on the clock route, against
568 before. But the nets with exceptions rose from 5 to 48, with 74 met1
or met2 pieces beyond the stub (56 on met2, 18 on met1; median 3.03 um,
longest 14.86 um). Most are trunk and column nets, which drive or reach
the 8.6 um met1 inputs of the clkinv_16 stages, and pieces of 3.0 to 3.7
um on met2 beside a pin, where the windows of neighbouring nets, open in
the same call, let the wire run past the stub.

Two more scratch probes went on from that result, in fresh sessions at 12
threads. Holding the 857 clock nets, the signal route converged as in run
s8 (60,695 violations after its first round, 207 after the ninth, 56 after
the 30th), and the held wires came back unchanged (48 nets with
exceptions). The route of every net that followed, with the clock nets
connected and their rule on, had 2,449 to 2,453 violations in its first
three rounds and then stopped in the router's post-processing with
DRT-0206 (checkConnectivity error): 179 messages of pins not visited, on
clock nets, whose cause was not read.

Next steps, not tried: part the windows of different nets as well as those
of one net when all are routed in one call; give guides in that call only
to the nets in conflict; read why the route of every net leaves the signal
wires in conflict with the clock wires (4,470 and about 2,450 violations)
where the held route left 39 and 56.

Summary:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Clock nets with exceptions
     - Router violations
     - Result
   * - final_eco (release 1.0)
     - 487 of 857
     - 0
     - SIGNOFF PASS
   * - s8, after the clock route
     - 5
     - 568 (router's check, clock nets alone)
     - stopped
   * - s8, after the signal route
     - 5 (the held wires came back unchanged)
     - 39
     - stopped
   * - s8, after the route of every net
     - not counted
     - 4,470
     - stopped in the fallback
