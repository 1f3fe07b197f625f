Run r14
=======

Run r14 was a layout of release 1.1, set aside for run r15 (section Set
aside). It took the RTL of 655cd3a through run r13's flow with one change
in the floorplan (68e1845): the south pin band is 71.8 um in place of 58
um, so the four return-buffer SRAMs stand two gcells (13.8 um) higher, with
their bottom edges at y 87.96 um in place of 74.16 um, and the centre band
is 13.8 um lower. The north band and the write-buffer SRAMs are unchanged.

Why
---

Run r13's ECO gave no database (record *Run r13*, sections ECO of the
rebuild and Mend). Its whole global route left 16 gcells one or two
horizontal tracks short, all in the rows between the die's south edge and
the second return-buffer SRAM, which leaves no horizontal track over
itself, so that every east-west route near the south edge within its
width passes through those rows; the flow's own global-route stage had
cleared the same rows only by dropping the clock rule from five clock
nets. A region adjustment of met1 in those rows did not end in 108
minutes. Two more gcell rows under each return SRAM add about a fifth to
the horizontal tracks there (from about 10.7 to 12.7 gcell rows).

How it was run
--------------

The stages up to the global route ran with ``make global-route
FLOW_VARIANT=r14 JOBS=12`` in a second checkout of 68e1845 that shared the
build folder, from 18:56 to 19:41 UTC. The synthesis stage's hash then
held the RTL files' paths, so the main checkout would have built the run
again; c8920aa hashes their names instead, and the kept stages' hash files
(synth to global-route) were written again with the flow's own hash
command from the main checkout, which then kept every stage ("inputs
unchanged"). ``make eco FLOW_VARIANT=r14 JOBS=12`` in the main checkout
went on from the detailed route at 19:56 UTC.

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
     - 1.5 min
     - 43%
     -
     - 2,429,645 um2 with the macros, as run r13
   * - floorplan, taps, grid
     - 0.7 min
     - 45%
     -
     - return SRAMs at y 87.96 um, write SRAMs at y 824.60 um
   * - global placement
     - 9.5 min
     - 47%
     - +1.13 (ideal clocks)
     - ctl_clk period_min 11.37 ns (run r13 11.85)
   * - placement repair, detailed placement
     - 10.9 min
     - 47%
     - +0.64 (ideal clocks)
     - run r13 +0.32
   * - clock tree
     - 5.3 min
     - 47%
     - +0.09, hold +0.05
     - 2,531 clock cells, 1,000 clock nets under the rule; 377 hold
       buffers (run r13 2,432, 944 and 305)
   * - global route with repair
     - 17.3 min
     - 48%
     - -0.34, hold +0.05
     - no overflow; every clock net keeps its rule (run r13 99 min,
       -0.20 ns, the rule dropped from five clock nets)

The figures come from the flow's reports and logs of this run
(``build/flow/logs/sky130hd/ddrc/r14`` and
``build/flow/reports/sky130hd/ddrc/r14``).

Global route
------------

The first global route needed 39 extra congestion rounds (4.5 minutes) and
cleared its overflow without dropping the clock rule from any net; run
r13's first route needed 68 and more and dropped it from two. The repair
went from 178 endpoints at -0.830 ns to 16 at -0.079 ns in 294
iterations, the worst again at a ring configuration clock gate's scan
enable (``u_ring/u_chain_gate``, from the ``scan_en`` port, which the
flow's constraints leave free), and 29 hold endpoints to +0.051 ns with 13
hold buffers. The antenna repair inserted 2,604, 1,207, 508, 183 and 79
diodes in its five rounds, and the whole route after it, with 100 rounds
and no overflow allowed, ended without overflow and without dropping a
rule. On that route's estimate the stage ends at -0.34 ns of setup and
+0.05 ns of hold, against run r13's -0.20 and +0.04. A probe of the
stage's database (``5_1_grt.odb`` with its SDC, the global route's
parasitic estimate, both corners loaded, one thread) read -0.28 ns worst
and -0.68 ns total at ss: the worst two endpoints are the load judge's
``u_ring/write_read_same_q[0]`` and ``[1]`` (-0.28 and -0.21 ns), at the
end of about 30 levels of small NAND and NOR cells from
``u_ring/judge_write_sum[0]``, then ``u_intake/req_ready[3]`` (-0.11 ns)
and scan-enable pins at -0.03 ns and above. The ECO's repair session
judges setup again on sign-off's parasitics.

Detailed route and finish
-------------------------

The detailed route started at 19:56 UTC at 14 threads. Its first call
reached 0 violations at its 23rd iteration in 88 minutes (run r13 needed
64 iterations); with the antenna repair's rounds and their routes the
stage took 3 h 08 min (run r13 3 h 42 min) and ended at 0 violations. The
finish stage gave -0.22 ns worst and -0.47 ns total setup at ss on the
platform's extraction (``6_finish.rpt``; run r13 -0.21 and -18.98).
Sign-off's extraction of that database passed (3 of 3 items, 227 s).

ECO
---

The ECO went on in the same ``make eco`` call. The figures come from
``eco_route.log``, ``eco_clock_check.log`` and ``eco_finish.log`` under
``build/flow/logs/sky130hd/ddrc/r14_eco``.

- Repair session (1,286 s): on sign-off's parasitics the input had 5,750
  slew misses over 0.75 ns, 12 capacitance misses, functional setup
  -0.420 ns and hold +0.024 ns. After repair_design 358 slew misses and
  -0.135 ns; after the slew buffers 0; after the setup repair +0.129 ns
  and hold +0.024 ns before routing, with 339 cells added and 3,708 nets
  changed.
- The global route of the changed nets left 99 overflow markers
  (FLW-0929; run r13 1,140), so every net was routed globally again: that
  whole global route took 183 s and left no overflow (run r13: 16 markers
  after 33 minutes, or no end in 108 minutes with the met1 adjustment).
  On its estimate: 0 slew misses, setup +2.305 ns, hold -0.023 ns.
- Clock route: 1,000 nets in one round, none unrouted, 12 with met1 or
  met2 beyond a pin stub, so the clock check failed and the ECO fell back
  to the whole route of every net (FLW-0915).
- The whole detailed route at 14 threads was at its 19th iteration with
  103 violations when the session ended at about 00:45 UTC; a stop ends
  every run, so its outcome is unknown.

The route, finish and sign-off extraction stages are kept by their hashes
in the build folder; ``make eco FLOW_VARIANT=r14 JOBS=12`` runs the ECO
again from its start when that folder is kept, and the whole chain from
synthesis when it is not.

Set aside
---------

The build folder that held run r14's stages was not on the machine of the
next session, so the route, finish and sign-off extraction stages had to
run again from synthesis. That run is r15 (record *Run r15*): the same RTL,
floorplan and stages up to the global route, with one antenna round in the
route stage in place of five (c1652e2). Run r14's ECO never gave a
database, and run r14 is set aside.
