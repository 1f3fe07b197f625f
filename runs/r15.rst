Run r15
=======

Run r15 is the layout of release 1.1. It takes the RTL of 655cd3a and the
floorplan of 68e1845 through run r14's flow with one change in the route
stage (c1652e2): after its first detailed route the stage runs one
antenna round in place of five (``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``).
The build folder that held run r14's stages was not on this machine, so
the layout was built again from synthesis.

Why
---

The route stage's database serves sign-off's extraction and the ECO's
repairs only. The ECO removes every wire, routes every net again and runs
its own five antenna rounds on that route (eco.tcl), so diodes that the
route stage's later rounds add for wires that the ECO then removes buy
little. Run r14's route stage took 3 h 08 min, 88 min of it to the first
call's 0 violations and most of the rest in its later antenna rounds, each
a detailed-route call of every net.

How it was run
--------------

``make finish FLOW_VARIANT=r15 JOBS=12`` from 06:49 UTC, then ``make eco
FLOW_VARIANT=r15 JOBS=12`` from 09:19 UTC, in the main checkout. The
synthesis stage first ran under the name r14 and its folder was renamed to
r15 before the floorplan stage ended; the synthesis result was kept by its
hash and every later stage ran under r15. The stages up to the global
route have the same inputs and thread counts as run r14's and gave the
same figures.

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
     - 1.0 min
     - 43%
     -
     - 2,429,645 um2 with the macros, as run r14
   * - global placement
     - 8.6 min
     - 47%
     -
     - as run r14
   * - placement repair, detailed placement
     - 9.8 min
     - 47%
     -
     - as run r14
   * - clock tree
     - 4.9 min
     - 47%
     - +0.09, hold +0.05
     - as run r14
   * - global route with repair
     - 13.4 min
     - 48%
     - -0.34, hold +0.05
     - as run r14: 178 endpoints repaired to 16, diodes 2,604, 1,207,
       508, 183 and 79, no overflow, every clock net keeps its rule
   * - detailed route
     - 1 h 48 min
     - 48%
     -
     - first call 0 violations after iteration 27 (about 70 min); 532
       antenna violations, 1,165 diodes, second call 0 violations; 94 nets
       (108 pins) left over the antenna rule for the ECO
   * - finish
     - 4 min
     - 48%
     - -0.22, total -0.55
     - platform extraction (``6_finish.rpt``; run r14 -0.22 and -0.47)
   * - sign-off extraction
     - 194 s
     -
     -
     - ``signoff run --only parasitics``: 3 of 3 items passed

The figures come from the flow's reports and logs of this run
(``build/flow/logs/sky130hd/ddrc/r15`` and
``build/flow/reports/sky130hd/ddrc/r15``).

ECO
---

The figures come from ``eco_route.log``, ``eco_clock_check.log`` and
``eco_finish.log`` under ``build/flow/logs/sky130hd/ddrc/r15_eco``.

- Repair session (1,026 s): on sign-off's parasitics the input had 5,539
  slew misses over 0.75 ns, 15 capacitance misses, functional setup
  -0.429 ns and hold +0.023 ns. After repair_design 368 slew misses and
  -0.116 ns; after the slew buffers 0; two hold cells at SRAM inputs;
  after the setup repair +0.201 ns and hold +0.023 ns before routing,
  with 345 cells added and 3,711 nets changed.
- The global route of the changed nets left 87 overflow markers
  (FLW-0929), so every net was routed globally again: 133 s, no overflow.
  On its estimate: 0 slew misses, setup +2.305 ns, hold -0.023 ns.
- Clock route: 1,000 nets in one round (275 s), none unrouted, 8 with
  met1 or met2 beyond a pin stub; the clock check found 41 markers, all
  within one clock net (release 1.0: 36), none between a clock net and
  anything else, no clock net over the antenna ratio. The 8 nets and the
  41 markers fail the check, so the ECO fell back to the whole route of
  every net (FLW-0915).
- Whole detailed route, first build: at 14 threads from 09:43 UTC, at
  120 violations after its tenth iteration (10:36 UTC) when last read; it
  ended with that session, and the build folder was not kept.

Second build
------------

The build folder was gone at the next session, so run r15 was built again
from an empty folder with ``make signoff FLOW_VARIANT=r15 JOBS=12`` from
22:24 UTC, in the main checkout at 6150190 (the same RTL, floorplan, flow
and ECO as the first build). Every figure that both builds logged is the
same: synthesis 2,429,645 um2; the global-route stage -0.34 ns setup and
+0.05 ns hold, 48%; the route stage's 532 antenna violations, 1,165 diodes
and 94 nets (108 pins) left over the rule; finish -0.22 ns worst and
-0.55 ns total; the ECO's repairs to 345 cells, 3,711 nets, +0.201 ns
setup and +0.023 ns hold before routing. The stages took longer on this
machine, at the same thread counts:

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Second build
   * - synthesis
     - 1.0 min
     - 2.0 min
   * - global placement
     - 8.6 min
     - 13.9 min
   * - placement repair, detailed placement
     - 9.8 min
     - 14.8 min
   * - clock tree
     - 4.9 min
     - 7.5 min
   * - global route with repair
     - 13.4 min
     - 22.8 min
   * - detailed route
     - 1 h 48 min
     - 3 h 27 min (23:26 to 02:54 UTC)
   * - finish
     - 4 min
     - 6.9 min
   * - sign-off extraction
     - 194 s
     - 383 s

The ECO's repairs, its whole global route (238 s, no overflow) and its
clock route (517 s: 41 markers, all within one clock net, and the same 8
nets beyond a pin stub) gave the first build's figures, so it fell back to
the whole detailed route of every net (FLW-0915) again, from about 03:40
UTC at 14 threads, 5 h 16 min after synthesis began. That route stood at
120 violations after its tenth iteration, as in the first build, and
reached 0 violations between 05:14 and 05:39 UTC, about two hours after
it began (``eco_finish.log``). The first antenna round after it found 284
antenna violations and inserted 654 diodes, and the detailed route after
that round was running when this record was written; up to four more
antenna rounds, the slew rounds, fill and GDS were still ahead, so there
is no ECO database.

Third build
-----------

The build folder was gone again at the next session. ``make signoff
JOBS=12`` was run from an empty folder in the main checkout from 17:33 UTC,
at 5902698, under the default ``FLOW_VARIANT`` (base, so the folders are
named ``base`` and ``base_eco``); its ECO stage read the ECO scripts of
5208b2b, which were committed at 19:15 UTC, before the stage began at
20:31 UTC (the stage's hash covers them). Up to the ECO those commits
change nothing, and every figure up to the ECO's first antenna round is
the same as in both earlier builds: the route stage's 532 antenna
violations and 1,165 diodes; sign-off's extraction PASS 3 of 3 (229 s);
the repair session's 5,539 slew misses, 15 capacitance misses and -0.429
ns on the input, then 345 cells, 3,711 nets, +0.201 ns setup and +0.023
ns hold before routing, the whole global route without overflow (165 s);
the clock route's 41 markers within one clock net and the same 8 nets
beyond a pin stub, so the whole detailed route of every net (FLW-0915).
Times on this machine: route stage 18:10 to 20:22 UTC (2 h 12 min), repair
session 1,257 s, whole detailed route from 20:54 UTC to 0 violations
before 22:09 UTC. Its first antenna round again found 284 violations and
inserted 654 diodes; the route after that round began at 16,617 markers
and reached 0 violations after about 20 iterations. The second antenna
round found 36 violations and inserted 133 diodes, the third 7 and 12,
and the fourth none; each route after them ended at 0 violations. The
whole route and its antenna rounds took 9,915 s, and 836 of the 1,000
clock nets above the leaves have met1 or met2 beyond a pin stub on it, as
on every whole route. The routed state was kept (``eco_routed.odb``,
23:38 UTC; ``build/flow/logs/sky130hd/ddrc/base_eco/eco_finish.log``).

Slew round 0 then stopped before its first judgement: "can't read
::env(ECO_SETUP_MARGIN)". The make that ran the stage had read flow/eco.mk
at 17:33 UTC, before 5208b2b added that setting, so the session ran the
new eco_slew.tcl without it. eco_slew.tcl now checks the rounds' settings
when the session starts (FLW-0947; on the gcd test copy it fires without
ECO_SETUP_MARGIN and passes with it). ``make signoff JOBS=12`` was started
again at 00:11 UTC; the route's hash was unchanged, so the finish session
resumed from ``eco_routed.odb`` (ECO_RESUME=1), the path that is not known
to finish (README, known weaknesses). Its first slew round judged the
whole route on the platform's extraction and repaired it:

::

  [INFO FLW-0983] Slew round 0, extracted: 5935 slew misses over 0.60 ns and 0 capacitance violations, functional setup -0.137 ns, hold 0.011 ns.
  [INFO FLW-0927] Slew round 0: 2515 read-back nets with extended path starts lose their wires.
  [INFO FLW-0917] Slew round 0: 689 nets over 0.60 ns, 596 drivers resized, 257 buffers at the loads of 93 nets, 0 nets left as they are:
  [INFO FLW-0918] Slew round 0: functional setup was -0.137 ns on the routed wires and is 0.256 ns after the resizer's setup repair to a margin of 0.21 ns.
  [INFO FLW-0988] Slew round 0: 257 cells added, 1764 nets changed.
  [INFO FLW-0983] Slew round 0, before routing: 1523 slew misses over 0.60 ns and 0 capacitance violations, functional setup 0.256 ns, hold 0.011 ns.

(the figures before routing are on the placement estimate for the
changed nets). The setup of -0.137 ns on the whole route is the stop that
the rounds made before 5208b2b (FLW-0918 on any functional setup miss in
a round); the routes of every build are the same, so a clean checkout of
5902698 stopped there. The round's global route of its 1,764 changed
nets and the 2,515 read-back nets, which every kept wire around them
constrains, had disabled the clock rule on 9 clock nets to reduce
congestion (GRT-0273, ring_clk_centre_net_2 among them) and had not
ended 32 minutes in, at 00:52 UTC, as in run r12's resumed attempt. The
session ends with it; this resumed ECO is not expected to serve the
release, and the next build runs the ECO from its start, so that the
slew rounds run in the session that routed.

What 5208b2b changes is in the slew rounds after those antenna rounds,
which no earlier build of run r15 reached: functional setup under 0.21 ns
on the routed wires is repaired in each round by sizing and pin swaps,
and what the last round leaves is named (FLW-0918) while the stage writes
its database for sign-off to judge. The rounds were tested on scratch
copies of the platform's gcd example only (README, own checks).

Fourth build
------------

The build folder of the third build was on this machine at the next
session (``build`` linked to it again). ``make signoff JOBS=12`` was run
from 01:27 UTC at b9f2def with the ECO's kept route state removed
(``eco_routed.odb`` and its hash), so that every stage up to the ECO was
kept by its hash and the ECO ran from its start in one pass, not resumed.
The repair session (1,192 s), the clock route (261 s; 8 nets beyond a pin
stub) and the clock check (41 markers, all within one clock net; FLW-0915)
gave the figures of every earlier build. The whole detailed route and its
antenna rounds (654, 133, 12 and 0 diodes, each routed to 0) took 7,918 s
at 14 threads; the routed state was kept at 04:00 UTC, and 836 of 1,000
clock nets above the leaves have met1 or met2 beyond a pin stub on it.

Slew round 0 ran in that session, on the ECO's own extraction
(``build/flow/logs/sky130hd/ddrc/base_eco/eco_finish.log``):

::

  [INFO FLW-0983] Slew round 0, extracted: 5935 slew misses over 0.60 ns and 0 capacitance violations, functional setup -0.137 ns, hold 0.011 ns.
  [INFO FLW-0917] Slew round 0: 689 nets over 0.60 ns, 596 drivers resized, 257 buffers at the loads of 93 nets, 0 nets left as they are:
  [INFO FLW-0918] Slew round 0: functional setup was -0.137 ns on the routed wires and is 0.256 ns after the resizer's setup repair to a margin of 0.21 ns.
  [INFO FLW-0988] Slew round 0: 257 cells added, 1764 nets changed.
  [WARNING FLW-0929] Slew round 0: the global route of the changed nets left 74 overflow markers (eco_congestion.rpt).
  [INFO FLW-0983] Slew round 0, after global routing: 38 slew misses over 0.60 ns and 0 capacitance violations, functional setup 2.471 ns, hold -0.023 ns.
  [INFO FLW-0983] Slew round 1, extracted: 2432 slew misses over 0.60 ns and 1 capacitance violations, functional setup -0.436 ns, hold 0.018 ns.
  [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
  [ERROR EST-0104] inconsistent parasitics state
  Error: eco.tcl, 1187 EST-0104

The legalisation of round 0 passed at once; its detailed route reached 0
violations, and two antenna rounds (257 and 6 diodes) each routed to 0.
The figures after global routing are the parasitics estimated from the
global route (the EST-0026 warnings of that step), which the session had
not used before. Round 1 judged the routed round on the platform's
extraction: 2,432 pins over the ECO's 0.60 ns target, against 5,935 on
the whole route, and functional setup -0.436 ns, against -0.137 ns before
round 0 and +0.256 ns on the estimate after its repairs. Its first buffer
at a single load (``insert_buffer``) then stopped the session with
EST-0104 from the parasitics estimator at 04:41 UTC, and ``make
signoff`` ended with exit 2 in ``eco-route`` (``make[1]: *** [Makefile:839:
run] Error 1``). No database after round 0 was written; the kept state is
the whole route before round 0.

On a scratch copy of the platform's gcd example (5 ns clock, three
rounds at a 0.45 ns target, 4 threads), the ECO's scripts of b9f2def ran
their three rounds to the end (5 nets left and named, rc 0); the rounds'
global routes there meet no congestion and estimate nothing (the figures
after global routing equal those before). With ``estimate_parasitics
-global_routing`` added after each round's global route, round 2 stopped
with EST-0104 at its first repair; with ``estimate_parasitics
-placement`` before the extraction is read, round 0 did. Setting the
estimator's source to placement, global or detailed routing at several
points, estimating again from placement before the repairs, or reading
the extraction once for all corners did not avoid the stop (detailed
routing as the source made round 0 end with exit 136).

A probe on this build's kept whole route (``eco_routed.odb``, three
scratch sessions of the ECO's scripts at 4 threads, 05:40 to 05:48 UTC)
repeated a round's steps without its detailed route: extraction (5,935
pins over 0.60 ns and -0.137 ns, as in slew round 0), 300 nets edited by
resizing or buffers (150 cells added, 767 nets changed), legalisation,
the ECO's global route of the changed nets (14 overflow markers),
extraction again (2,470 pins over 0.60 ns), then 50 more nets edited.
With the estimator's source left unset, and with it set to placement, the
global route estimated parasitics (the figures moved from 4,456 and 4,412
pins over 0.60 ns before it to 168 after it, and setup from -0.026 to
+1.738 ns) and the second edits stopped on EST-0104. With the global
router's critical-net mode off (``grt::set_critical_nets_percentage 0``)
before that route, the figures after it equal those before (4,412 pins,
-0.026 ns), and the second edits passed (rc 0). The slew rounds now set
it so (edb44d8).

Fourth build, resumed
---------------------

``make signoff JOBS=12`` was started again at 05:49 UTC at edb44d8. The
route's hash, which leaves eco_slew.tcl out, was unchanged, so the ECO
resumed from the kept whole route of 04:00 UTC (ECO_RESUME=1), the path
that is not known to finish (README, known weaknesses). The ECO from its
start would have reached its second slew round only near the end of the
session (3 h 10 min to the end of round 0 on this build).

Slew round 0 of the resumed session gave the figures of the session that
routed (5,935 pins over 0.60 ns and -0.137 ns judged; 596 drivers
resized, 257 buffers, setup +0.256 ns on the estimate; 257 cells added,
1,764 nets changed) and took the wires off the 2,515 read-back nets. Its
global route of those nets and the changed ones disabled the clock rule
on 15 clock nets (GRT-0273) and had not ended at 07:39 UTC, 108 minutes
after it began, on one thread, with no progress line in its log; the
global route of the same round in the session that routed, 1,764 nets
without the read-back ones, ended within the round's 40 minutes. The
build was stopped then, as not converging; no later round ran.

A scratch session then tried the resumed path with one change to the
slew rounds (not in the flow): the read-back nets kept their wires
through the round's repairs and global route and lost them just before
its detailed route, keeping their guides (2,482 of the 2,515 had
guides). Started at 07:40 UTC at 14 threads on the same kept route, its
round 0 repeated the repairs (setup +0.256 ns on the estimate, 257 cells
added, 1,764 nets changed) with no fault in the resizer; its global route
of the changed nets took under ten minutes, left 58 overflow markers and
estimated nothing (the figures after it equal those before). Its detailed
route, which starts from the read-back wires of every other net, began
at 749,863 violations, stood at 7,012 after its fourth iteration, and
then stopped with DRT-0206 (checkConnectivity) naming 9,297 broken nets,
at 08:17 UTC, as the resumed path did on the gcd copy. So a session that
reads the whole route back does not finish its first round, and the ECO
is to run from its start, in one session.

Picture
-------

``runs/r15_route.png`` shows the finished database of the route stage
(``6_final.odb``, before the ECO). It was drawn with the commands of ``make
final-image FLOW_VARIANT=r15 FINAL_IMAGE=runs/r15_route.png`` (flow/flow.mk),
run by hand because the ECO then held the run's lock.
