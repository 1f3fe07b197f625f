Clock nets routed in one call (sixth attempt at the clock routing report)
=========================================================================

The fifth attempt routed the clock nets above the leaf buffers in rounds
and held each round's nets as special nets for every later call of the
detailed router (runs/clock_route_held.rst). Its signal route around the
held nets converged to 39 violations, but nets of different rounds were
left in conflict (568 markers by the router's check). Routed once more
together, the conflicts went, and 48 nets ran met1 or met2 past the stub
through windows of neighbouring nets, open in the same call.

This attempt routes all 857 nets in one call, with two changes to the
windows (``ddrc_route_clock_nets`` in mode ``together`` and
``ddrc_protect_pins`` in flow/scripts/clock_route.tcl):

* The windows of all nets are parted where they meet, as those of one net
  were (clock_windows.py pieces, with every window counted as one net's),
  so that no wire runs on met1 or met2 from one net's window into another's.
* met1 is blocked over every li1 pin of another net that meets a window,
  grown by 0.2 um (the via pad's overhang and the met1 spacing), so that the
  clock wires leave the signal pins' access free. The signal route around
  the held nets of run s8 and of the probes had ended with 37 and 48 shorts
  and spacing violations of that kind.

The clock nets are then held as special nets for the signal route and its
antenna rounds, in a session of their own, and put back after it.

Scratch probes
--------------

All started from run s8's first-session database (its ECO's edits and
global route, the clock nets routed in rounds), with the clock nets' wires
removed where a probe says so. Counts "in the route" are the router's own
report, which counts markers against the windows' blockages; "by the check"
is ``drt::check_drc`` in a fresh session, after the blockages are gone.
On release 1.0's routed database, which sign-off passes, that check finds
75 markers (36 of them on one clock net alone, mostly met3), so its counts
are read by kind.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Probe
     - Nets with exceptions
     - Router and check
   * - p6a: one call, windows of all nets parted, wires removed, 12 threads
     - 0
     - 891 in the route; 168 by the check (153 on one clock net alone, 4
       between two clock nets, 8 between a clock net and a signal pin)
   * - p6c: the same, from the rounds' wires
     - 7
     - 5 in the route; 545 by the check (429 met3 and met4 min-area markers
       at isolated via pads)
   * - p6e: signal route around p6a's clock nets held, 30 rounds
     - 0 (wires back unchanged)
     - 46 in the route: 43 met1 shorts and spacing between a signal net and
       a clock net, at the signal pins under clock wires
   * - p6g: as p6a, with met1 blocked over other nets' li1 pins (13,487
       blockages), 3 threads
     - 0
     - 908 in the route; 196 by the check (166 on one clock net alone, 15
       between two clock nets)
   * - p6h: signal route around p6g's clock nets held, 30 rounds
     - 0 (wires back unchanged)
     - 2 in the route, both met4 spacing between one signal net and four
       blockages beside an SRAM's wmask pin

The pin blockages took the signal route from 46 violations to 2.

Run s9
------

Run s9 was ``make signoff FLOW_VARIANT=final JOBS=12`` at 2ac4764, in a
clone whose build folder held copies of run final's flow results, so only
the ECO stage and the steps after it ran. The ECO ran in three sessions:
repairs, global route and the clock route in one call; the signal route and
its antenna rounds around the held clock nets; and, since that route was
clean, no further route, only fill and the ECO's own judgement. Lines from
its logs:

.. code-block:: text

   [INFO FLW-0955] Clock route eco: 10010 met1 blockages over other nets' li1 pins in the windows.
   [INFO FLW-0973] Clock route eco, round 0: 0 nets unrouted, 2 nets with met1 or met2 beyond a pin stub.
   [INFO FLW-0980] ECO step clock_route took 453 s.
   [INFO FLW-0978] The signal route left 0 violations besides those at the held nets' own pins.
   [INFO FLW-0978] Antenna round 0: the route left 0 violations besides those at the held nets' own pins.
   [INFO FLW-0978] Antenna round 1: the route left 0 violations besides those at the held nets' own pins.
   [INFO FLW-0978] Antenna round 2: the route left 0 violations besides those at the held nets' own pins.
   [INFO FLW-0980] ECO step detailed_route took 3430 s.
   [INFO FLW-0978] The route around the held clock nets left no violation and is kept.
   [INFO FLW-0978] Clock route: 2 of 857 clock nets with met1 or met2 beyond a pin stub: ctl_clk_south_1_level_196_out ring_clk_centre_net_0
   [INFO ANT-0002] Found 4 net violations.
   [INFO FLW-0983] After routing, extracted: 21 slew misses over 0.60 ns and 0 capacitance violations, functional setup 0.609 ns, hold -0.002 ns.

For the first time the signal route around the held clock nets converged,
in 18 rounds of repair (57,681, 33,366, 31,134, 7,242, 1,829, ... 6, 1, 0
violations). The antenna rounds put 170, 19, 12 and 1 diodes on signal
nets, and each route after them ended at no violation. The clock routing
report (flow/checks/clock_route_report.tcl, run by hand on run s9's final
database) finds 2 of 857 nets with exceptions, against 487 on release 1.0:

.. code-block:: text

   857 clock nets above the leaf buffers, 133053 um routed, 2 with exceptions
     met1/met2: 4572 stubs (2788.6 um), 5 other segments (4.8 um, longest 1.52 um)
   CLOCK ROUTE REPORT FAIL (2)

The five met2 pieces lie far from the two nets' own pins, where the one
call let them jog through another net's window.

Sign-off of that database (the whole run, not recorded):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - verdict
     - SIGNOFF FAIL: 25 passed; failed: routing, antenna, drc, lvs
   * - slack
     - pass: setup +0.442 ns, hold +0.005 ns (release 1.0: +0.495 and
       +0.035)
   * - electrical, clocks, power
     - pass; 148.99 mW
   * - routing
     - fail, 31 markers: 9 met1 shorts, 1 met3 short, 15 met1, 4 met2 and
       1 met3 spacing, 1 mcon spacing: 15 between two clock nets, 2
       between a clock net and VSS, 14 on one clock net alone
   * - lvs
     - fail: 9 shorts, each between two clock nets
   * - drc
     - fail: 17 m1.2, 4 m2.2, 1 m3.2 and 1 ct.2, at the places of the
       routing markers
   * - antenna
     - fail: 4 clock nets on met3, ratios 443.87 to 838.21 against 400

Of the steps after the sign-off run, the four-state and scan simulations
on the final netlist passed. The flow checks then began to build run final
again from synthesis, because the stage hashes held each input's absolute
path and this clone's path differed from the one that built run final; the
run was stopped there, and the clock routing report above was run by hand.
The stage hash now holds each input's file name and content only
(flow/scripts/stage_hash.py).

The route of the one call, read again: its report holds 534 markers, 497
of them against the windows' blockages, 23 between two nets (3 of them
with VDD or VSS) and 14 on one net with no other source. The router did
not clear these in its 30 rounds, the blockages leaving some pins of
clock gates, whose input and output pins stand side by side, no legal
access, and no later call could, since the clock nets are held from then
on. Sign-off's routing and LVS checks found these: shorts and spacing
between the input and output nets of one clock gate or buffer, between
neighbouring clock nets, and within one clock net (met1 spacing at its own
via pads). The 4 antenna violations are met3
side-area ratios of 444 to 838 against 400 on clock nets that the
signal-route antenna rounds do not see, since those nets are held.

Mending the clock route
-----------------------

A scratch procedure (``ddrc_mend_clock_route`` in clock_route.tcl, 12
threads, on run s9's first-session database) routes again, with every
other clock net held, the nets with exceptions, the nets over the antenna
ratio, each with a diode placed on a free site near its gate where no
routed met1 or met2 shape lies within 0.3 um, and the nets in any marker of
the one call without a blockage among its sources; held nets found in
conflict with them join the next pass.

* Misses and antennas alone (6 nets; the diodes placed beside the gate by
  the legaliser): 0 nets with exceptions and 0 antenna violations after, but
  a met1 short between a diode's net and the held output net of the same
  gate, where the legaliser had put the diode under that net's stub. With
  the free-site placement: the same, without the short, and one met3
  spacing marker left between a net routed again and a held neighbour.
* With the nets of the one call's conflicts too (37 nets): 41 nets after
  the first pass, with 17 markers still between two nets, most between a
  clock gate's CLK and GCLK nets, and the second pass stopped with DRT-0218
  (guide not connected to the design) on a net that had joined it.

* The diodes placed first and then every clock net routed once more in one
  call from its wires, under the parted windows (p10): 1 net with
  exceptions, but 11 nets over the antenna ratio, against 4 before.

Held nets against a net routed beside them kept neither here nor in run
s8 the spacing that a route of both would give. So the one call's
conflicts need a route in which both nets move, which holding rules out.

A last probe, the route of every net on run s9's routed database with the
clock nets' rule lifted, stopped at its start with DRT-1231 (a pin without
an access point) and was not run again.

One more scratch probe (p11, 6 threads, on the same start as p6g) left
the windows of two pins of one cell unparted, so that the pins of a clock
gate or buffer that stand side by side keep their access, while windows of
different cells are parted as before. Its route report had no marker
between two clock nets and none within one net (against 23 and 14 in run
s9's one call), 3 spacing markers between a clock net and VDD or VSS, and
185 against the windows' blockages. 2 nets had exceptions, both pieces
just over the stub through the window of the other pin of the same cell
(3.54 um on met2 and 2.89 um on met1). 2 clock nets were over the
antenna ratio. A last probe (p12, 12 threads) placed diodes for those two
on free sites and routed all clock nets again in one call from no wires,
with the same windows: 3 nets with exceptions (short met2 and met1 jogs
through other cells' windows, 0.82 to 1.75 um), 1 net over the antenna
ratio (another one), and in the route 2 markers between two clock nets, 3
between a clock net and VDD and 1 within one net. So the result moves with
the thread count and the routes, and no variant tried came to zero on all
counts at once.

The ECO stage is back at release 1.0's route (its eco.tcl and eco.mk equal
to those of 6a1ea14 again), so that ``make signoff`` builds release 1.0.
The clock routing report stays open in ``signoff/pending``.

Summary:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Clock nets with exceptions
     - Router violations
     - Sign-off
   * - final_eco (release 1.0)
     - 487 of 857
     - 0
     - SIGNOFF PASS
   * - s8 (fifth attempt), after the signal route
     - 5
     - 39
     - not run
   * - s9 (sixth attempt)
     - 2 of 857
     - 0 after the signal route and antenna rounds; 23 markers between two
       nets left by the clock route
     - SIGNOFF FAIL (routing, antenna, DRC, LVS)
