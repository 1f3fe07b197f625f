Runs
====

One row per run that decided something. Slack is setup at ss_100C_1v60 with
the aging derate, OCV and 0.38 ns uncertainty (hold at ff_n40C_1v95), from the
flow's own reports with ideal clocks before the clock tree. Cells exclude tap
cells. Overflow and DRC count are blank until a run reaches global or detailed
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL)
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - base, depth 4
     - 3f5ea1c
     - detailed placement
     - -5.091
     - -636.1
     - 0.067
     -
     -
     - 67,882
     - 4,529 x 1,295
   * - qd2, depth 2
     - 06cdac9
     - detailed placement
     - -0.279
     - -13.1
     - 0.102
     -
     -
     - 54,904
     - 4,441 x 1,270
   * - qd4abc, depth 4, ABC mapping
     - 06cdac9
     - detailed placement
     - -0.606
     - -22.8
     - 0.101
     -
     -
     - 63,727
     - 4,512 x 1,289

   * - trial, depth 4, clock tree
     - 3f5ea1c
     - global route, stopped
     - -5.17
     -
     -
     - about 13,500
     -
     - 67,882 + tree
     - 4,529 x 1,295

   * - base, first full pass
     - e815a71 (scripts dd78a0f)
     - routed, GDS
     - -0.008 (routed, sign-off)
     - -0.008
     - -0.196 (ss), -0.072 (ff)
     - 0
     - 0
     - 65,721
     - 4,441 x 1,270

   * - closing, revised tree
     - c2d5007 (scripts a8af7e9)
     - routed, GDS, sign-off
     - -0.477 (routed, sign-off)
     - -1.012
     - +0.012 (sign-off, all corners)
     - 0
     - 0
     - 66,810
     - 4,441 x 1,270

   * - final, fresh clone
     - 941a50c (scripts 69b0d7b)
     - routed, GDS, sign-off
     - +0.479 (routed, sign-off)
     - 0
     - +0.005 (sign-off, ff)
     - 0
     - 0
     - 66,957
     - 4,441 x 1,270

   * - final_eco, first ECO on run final
     - 9194abf (flow stages of run final)
     - ECO, routed, GDS, sign-off
     - +0.409 (routed, sign-off)
     - 0
     - +0.046 (sign-off, ff)
     - 0
     - 0
     - 67,408
     - 4,441 x 1,270

   * - final_eco, second ECO on run final (closing run)
     - 7239d8a (flow stages of run final)
     - ECO, routed, GDS, sign-off
     - +0.495 (routed, sign-off)
     - 0
     - +0.035 (sign-off, ff)
     - 0
     - 0
     - 67,231
     - 4,441 x 1,270

   * - s7, ECO with the clock nets routed first under windows
     - 075d954 (flow stages of run final)
     - ECO, stopped in the clock route
     -
     -
     -
     -
     - 9,581 after the clock route's fourth round
     -
     - 4,441 x 1,270

   * - s8, ECO with the clock nets held as special nets, in three sessions
     - 89f5e81 (flow stages of run final)
     - ECO, stopped in its fallback route
     -
     -
     -
     -
     - 39 after the signal route, 4,470 after the route of every net
     -
     - 4,441 x 1,270

   * - s9, ECO with the clock nets routed in one call, then held
     - 2ac4764 (flow stages of run final)
     - ECO, routed, GDS, sign-off (SIGNOFF FAIL: routing, antenna, DRC,
       LVS)
     - +0.442 (routed, sign-off)
     - 0
     - +0.005 (sign-off, worst corner)
     - 0
     - 0 after the signal route; 31 by sign-off's routing check
     -
     - 4,441 x 1,270

   * - r11, release 1.1 flow from placement (spaced clock cells and
       diodes, no slew repair at global routing)
     - a29ffb0 to placement, de9bbfd to routing, ECO at d711412, 69bf55f,
       ce2777c, 76109e7, 411a050 and 98b1b6e
     - routed (routing stage); the ECO fell back to the whole route and
       stopped four times (session end; 114 SRAM shorts; DPL-0033 in
       its first slew round; DRT-0352 after that round's antenna repair),
       then was stopped by hand twice in slew rounds that did not
       converge (41 nets never repaired; 38 nets left in the fifth
       judgement with setup falling)
     - +0.15 (global-route estimate); +0.535 on the ECO's own extraction
       of its whole route at 98b1b6e, +0.092 in its fifth slew round
     -
     - +0.04 (global-route estimate); +0.026 on the ECO's extraction
     - 0
     - 0 after the routing stage and after the ECO's whole route
     - 68,236
     - 4,441 x 1,270

   * - r12, release 1.1: the mended RTL through run r11's flow, from
       synthesis
     - 26202fc (RTL and constraints; detailed routing at 12 threads)
     - routed, GDS; the ECO's whole route 0 violations (92 min), its
       first slew round stopped on DPL-0036 at b589c0d and, resumed,
       on DRT-1010 at 30c7bd1; no ECO database; set aside for r13
     - +0.15 (routed, platform's extraction); +0.111 on sign-off's
       parasitics after the ECO's repair; +0.016 on the ECO's whole
       route (platform's extraction)
     - 0 (routed)
     - +0.037 on sign-off's parasitics after the ECO's repair
     - 0
     - 0 after the routing stage
     -
     - 4,441 x 1,270

   * - r13, release 1.1: the RTL with the wider entry age through run
       r12's flow, from synthesis
     - 655cd3a (RTL), acc298a (global-route repair), 64e708c (rebuild,
       detailed routes at 14 threads)
     - global route; the first build (routed, finished) was lost with its
       machine during the ECO; the rebuild routed (0 violations) and
       finished (-0.21 ns, platform extraction); its ECO at 8497e83
       stopped on 665 detailed-route violations (changed nets guided
       across a return-buffer SRAM); at 31e0925 the ECO's whole global
       route left 16 overflow markers in the rows below that SRAM and
       stopped (GRT-0116); at 2ab7876 (met1 region adjustment there) it
       dropped the clock rule from 12 clock nets in 108 minutes without
       ending and was stopped; no ECO database; set aside for r14
     - -0.20 (global-route stage, flow estimate)
     - 0
     - +0.04 (global-route stage)
     - 0, with the clock rule dropped from 5 clock nets in the last whole
       route
     -
     -
     - 4,441 x 1,270
   * - r14, release 1.1: run r13 with the south pin band at 71.8 um, the
       return-buffer SRAMs two gcells higher
     - 655cd3a (RTL), 68e1845 (floorplan)
     - ECO; routed (0 violations, 3 h 08 min at 14 threads) and finished
       (-0.22 ns, platform extraction); the ECO's whole global route left
       no overflow; its whole detailed route was at 103 violations when
       the session ended; its build folder was lost; set aside for r15
     - -0.34 (global-route stage, flow estimate); -0.22 (finish, platform
       extraction)
     -
     - +0.05 (global-route stage)
     - 0, every clock net keeps its rule
     -
     -
     - 4,441 x 1,270
   * - r15, release 1.1: run r14 with one antenna round in the route
       stage
     - 655cd3a (RTL), 68e1845 (floorplan), c1652e2 (flow)
     - ECO; built four times with the same figures (the fourth on the
       third's kept stages up to the ECO); routed (0 violations; 1 h 48
       min, 3 h 27 min and 2 h 12 min on the first three builds'
       machines, at 14 threads) and finished (-0.22 ns, platform
       extraction); the ECO's repairs to +0.201 ns before routing, its
       whole global route without overflow; the whole detailed route of
       the second, third and fourth builds reached 0 violations and the
       antenna rounds of the third and fourth ended at 0; the fourth
       (``make signoff`` at b9f2def, ECO from its start) ran slew round 0
       to its end and stopped in slew round 1 on EST-0104 (design review
       row 41); no ECO database
     - -0.34 (global-route stage, flow estimate); -0.22 (finish, platform
       extraction)
     - -0.55 (finish)
     - +0.05 (global-route stage)
     - 0, every clock net keeps its rule
     - 0 (route stage)
     -
     - 4,441 x 1,270

Records:

* *First placement and the queue depth* (base, qd2 and qd4abc)
* *Trial clock tree and global route* (trial)
* *First full pass* (base, routed)
* *Revised clock tree* (the tree attempts on the placement of base and closing)
* *Run closing* (closing, routed)
* *Run final* (final, routed, from a fresh clone)
* *Run final_eco* (the ECO stage on run final, by make signoff, in its
  second and first versions; the stopped run release and the ECO's test
  copies)
* *Release 1.0* (the release bars on run final_eco)
* *Clock route under windows* (the fourth attempt at the clock routing
  report: scratch probes, run s7 stopped in the ECO, and the committed probe)
* *Clock nets held as special nets* (the fifth attempt: scratch probes,
  runs s8a and s8b stopped in the ECO, and run s8)
* *Clock nets routed in one call* (the sixth attempt: scratch probes, run
  s9 through sign-off, and the mend probes)
* *Run r11* (the flow of release 1.1 from placement, the seventh attempt
  at the clock routing report)
* *Run r12* (release 1.1's first RTL through run r11's flow, from
  synthesis, set aside with its ECO unfinished)
* *Run r13* (release 1.1's RTL with the wider entry age, from synthesis,
  set aside with its ECO unfinished)
* *Run r14* (run r13 with the south pin band two gcells deeper, set
  aside when its build folder was lost)
* *Run r15* (run r14 with one antenna round in the route stage, the
  layout of release 1.1)
* *Area by stage* (run final by stage and repair, and the trials on the
  flow)
* *Leftovers of the clock route in one call* (run s9 and probe p11)
