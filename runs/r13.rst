Run r13
=======

Run r13 is the layout of release 1.1. It takes the RTL of 655cd3a, which
holds the four mends of design review rows 34 to 37 and the entry age of
row 38, through run r12's flow with one change in the global-route stage
(acc298a, below). The age is one bit wider at the built ``QUEUE_DEPTH`` 2
(6 bits, 16 entries), so the netlist changes and the layout is built again
from synthesis; run r12, whose ECO never gave a database, is set aside. It
was started with ``make finish FLOW_VARIANT=r13 JOBS=12`` and ``make eco
FLOW_VARIANT=r13 JOBS=12`` in the main checkout.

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
     - 2,429,645 um2 with the macros (run r12 2,426,010)
   * - floorplan, taps, grid
     - 1 min
     - 45%
     -
     -
   * - global placement
     - 10.6 min
     - 45%
     - +0.65 (ideal clocks)
     - ctl_clk period_min 11.85 ns
   * - placement repair, detailed placement
     - 11.2 min
     - 47%
     - +0.32 (ideal clocks)
     -
   * - clock tree
     - 4.5 min
     - 47%
     - +0.03, hold +0.05
     - 2,432 clock cells; 305 hold buffers
   * - global route with repair
     - 109 min
     - 48%
     - -0.20, hold +0.04
     - no overflow; the clock rule dropped from 5 clock nets in the last
       whole route (GRT-0273)

The figures come from the flow's reports and logs of this run
(``build/flow/logs/sky130hd/ddrc/r13``).

Global route
------------

The first global route of this placement needed 68 extra congestion
rounds and more, and dropped the clock rule from two clock nets
(GRT-0273), before it cleared the overflow. The overflow sat in one
column of gcells, x 2,015 to 2,022 um and y 7 to 69 um, in the rows
between the die's south edge and the second return-buffer SRAM, just left
of its right edge. Run r12's first route had no overflow there. A probe of
the two tree databases counted 25 clock cells in those rows between x
1,980 and 2,060 um against 9 in run r12 (a level buffer of ctl_clk's south
tree at x 1,994 um with its six leaves and their diodes), with about the
same cell area and about 100 nets crossing the column in both runs.

The repair that follows reroutes the nets it changes, and those reroutes
inherited the first route's 100 congestion rounds. Each reroute near the
column went through all of them and then dropped the rule from one more
clock net. The repair stood at its iteration 52 (-0.128 ns) for 45
minutes, with 13 clock nets without the rule, and was stopped. acc298a
gives the repair's reroutes 5 congestion rounds and lets them leave
overflow; the whole route after the antenna repair still has 100 rounds
and stops the stage on any overflow left.

The stage ran again at acc298a from the tree's database (20:01 to 21:50
UTC). The first route repeated itself, with its two dropped rules. The
repair then ran 115 iterations in about 10 minutes, from 221 endpoints
at -0.723 ns to 12 endpoints at -0.115 ns, the worst at a ring
configuration clock gate's scan enable (``u_ring/u_chain_gate``, from
the ``scan_en`` port, which the flow's constraints leave free), and 7
hold endpoints to +0.052 ns. The antenna repair inserted 242, 77 and 35
diodes. The last whole route, with 100 rounds, again cleared the
overflow only by dropping the rule from clock nets, one after about 10
minutes of rounds each: ``ring_clk_centre_net_1``,
``ctl_clk_column_1_south_net_0``, ``ring_clk_group_1_south_3_out``,
``u_ring/u_payload_gate/u_gate_copy64_delay228_out`` and
``ring_clk_group_1_south_7_out``. On that route's estimate the stage
ends at -0.20 ns of setup and +0.04 ns of hold, against run r12's -0.00
and +0.04.

The nets whose rule was dropped all serve the rows below the return
SRAMs near x 1,100 to 2,300 um. A probe of the tree's database shows
that the ring's configuration registers and their clock gate copies sit
there in this run (69 ``u_ring`` cells between x 1,980 and 2,060 um
against 44 in run r12), fed by ring_clk's centre nets from y 656 um down
through the channels between the SRAMs. The stage's database still gives
the rule to all 944 clock nets, those five included (a probe of
5_1_grt.odb), so the detailed router keeps it; only the global route's
guides for those five nets were made without it.

First build, lost with its machine
----------------------------------

The first build went on past the global route at acc298a. Its figures
below were read from its logs before they were lost; those logs and
databases are gone, so nothing here can be read again:

- detailed route: 0 violations, 3 h 40 min (12 threads);
- finish: worst setup slack -0.21 ns and total -18.98 ns at ss on the
  platform's extraction (``6_finish.rpt``);
- ECO repair session on sign-off's parasitics (882 s): 71 nets over
  0.6375 ns lost their wires for the whole route, the hold rounds added 2
  delay cells, and the session's closing line read 0 slew misses over
  0.75 ns, 0 capacitance misses, functional setup +0.030 ns and hold
  +0.049 ns before routing, with 307 cells added and 3,591 nets changed.

The session ended while the ECO's clock check or whole route ran, and the
machine was then replaced, so its build folder was empty at the next
start. Run r13 is built again from synthesis at 64e708c, which runs both
detailed routes at 14 threads; every stage up to the global route keeps
its thread count, so those stages should repeat the results above, and the
detailed route and all that follows are new results.

Rebuild
-------

The rebuild at 64e708c ran ``make eco FLOW_VARIANT=r13 JOBS=12`` in the
main checkout from an empty build folder, starting at 03:33 UTC. Up to
the global route it repeated the first build: synthesis 2,429,645 um2,
clock tree +0.03 ns setup and +0.05 ns hold, and a global-route stage of
99 minutes (the first build's 109) whose repair went from 221 endpoints
to 12 at -0.115 ns, whose antenna repair inserted 242, 77 and 35 diodes,
and whose last whole route dropped the rule from the same five clock
nets, ending at -0.20 ns of setup and +0.04 ns of hold, 48%, with no
overflow. The detailed route started at 05:37 UTC at 14 threads.
Its detailed route ended at 0 violations after 3 h 42 min (14 threads,
5.35 cores busy on average, so no faster than the first build's 12), and
the finish stage gave -0.21 ns worst setup and -18.98 ns total at ss on
the platform's extraction, as the first build did. Sign-off's extraction
of that database passed (3 of 3 items, 202 s), and the ECO's repair
session had started when the session that ran it ended; a stop ends every
run.

ECO of the rebuild
------------------

The next session found the build folder kept and ran ``make eco
FLOW_VARIANT=r13 JOBS=12`` again at 8497e83 from 10:12 UTC; every flow
stage and sign-off's extraction were kept by their hashes. The figures
below come from its logs (``eco_route.log``, ``eco_clock_check.log``,
``eco_finish.log``) and reports (``eco_congestion.rpt``,
``eco_route_drc.rpt``) in ``build/flow/logs`` and ``build/flow/reports``
under ``r13_eco``.

- Repair session (722 s): on sign-off's parasitics the input had 4,710
  slew misses over 0.75 ns, 17 capacitance misses, functional setup
  -0.158 ns and hold -0.007 ns. repair_design resized 1,355 cells and
  inserted 167 buffers; 52 load buffers and 82 port buffers followed; the
  hold rounds added 2 delay cells at SRAM inputs and 4 hold buffers. Its
  closing line before routing read 0 slew misses over 0.75 ns, 0
  capacitance misses, setup +0.030 ns and hold +0.049 ns, 307 cells added
  and 3,591 nets changed, as in the first build.
- The global route of the changed nets ended with congestion (GRT-0115):
  1,140 overflow markers, 1,042 of them on gcells of no capacity over the
  second return-buffer SRAM (``u_return_buffer/g_slice[1].u_sram``), on
  40 changed nets (from 1 to 61 such gcells a net, 25 of the nets with
  15 or more). The SRAM stands at x 1,343 to 2,026 um and y 74 to
  491 um (6_final.odb). Of eight nets read from the database (five of
  the 40, three more from the shorts below), six have all their pins in
  the 74 um of rows between the die's south edge and the SRAM (y 11 to
  68 um, x 1,190 to 2,263 um), the rows of the column that the
  global-route stage cleared only by dropping the clock rule from five
  clock nets, and two join a pin there to pins above the SRAM (y 498 to
  514 um). The call routes only nets without
  wires and moves no routed net, so with those rows full it guided them
  across the SRAM.
- Clock check (18 s): 26 markers, all within one clock net, 0 clock nets
  over the antenna ratio, and 6 nets with met1 or met2 beyond a pin stub
  (``ctl_clk_column_3_south_net_0``, ``ctl_clk_group_0_band_56_out``,
  ``ctl_clk_sram_1221_stage_out``, ``ring_clk_centre_net_0``,
  ``ring_clk_band_1_level_2_out``, ``u_ring/payload_clk_copy54``), so
  the ECO fell back to the whole route of every net from its guides
  (FLW-0915).
- Whole route (14 threads): 64 iterations in 1 h 39 min, from 69,154
  violations to 280; the router's second call from its wires rose to
  561 and ended at 665 after 30 iterations in 14 min, so the stage
  stopped (FLW-0998) at 12:21 UTC. Of the 665 violations 657 are shorts
  and 8 metal spacing, on met1 (387), met2 (241) and met3 (37); 638 are
  shorts with the second return-buffer SRAM, on the nets that the global
  route had guided across it, and 19 are with the supply nets.

So the ECO gave no database. The cause is in the ECO's global route, not
in the detailed router: the guides ran over an SRAM's obstructions. The
ECO's repair session removes every wire after that global route in any
case (FLW-0979), so the mend below loses nothing of the plan that the
call kept.

Mend: a whole global route where the changed nets overflow
----------------------------------------------------------

The ECO script (``eco_global_route_changed``) now reads the changed
nets' congestion report after the call. In the repair session, where it
holds any marker, every net loses its wires and guides and gets a whole
global route with the global-route stage's 100 congestion rounds and no
overflow allowed, so that the router can move the routed nets out of the
rows below the SRAM; that route stops the stage if overflow remains
(GRT-0116), before any detailed route (FLW-0929). The slew rounds keep
the call as it was, with a warning on overflow. On run final_eco a whole
new global route had sent four long nets around the SRAMs and over the
slew limit; the slew rounds, which run after the whole route and judge
every net on its extracted wires, are there for that since release 1.0.

The mend's first run, ``make eco FLOW_VARIANT=r13 JOBS=12`` at 31e0925
from 14:30 UTC, repeated the repair session exactly (the same closing
line before routing and the same 1,140 markers, on which FLW-0929 fired).
The whole global route then ran its 100 rounds for 33 minutes, dropped
the clock rule from five clock nets (GRT-0273: ``ring_clk_centre_net_1``,
``ctl_clk_column_1_south_net_1``, ``ctl_clk_group_1_south_100_out``,
``u_ring/payload_clk_copy65``, ``ring_clk_group_1_south_3_out``) and
still left 16 overflow markers (``eco_congestion_whole.rpt``): 15
horizontal and 1 vertical, overflow 1 on each but one (2), usage one over
capacities of 12 to 25 tracks, all in the rows between the die's south
edge and the same SRAM (x 1,352 to 2,022 um, y 0 to 76 um). It stopped
the stage with GRT-0116 at 15:15 UTC, before any detailed route, so the
ECO again gave no database.

So the placement of run r13, with the ECO's 307 cells, needs a little
more horizontal room in those rows than met1 to met4 give there: every
east-west route near the south edge between x 1,343 and 2,026 um passes
through those 74 um, because the SRAM leaves no horizontal track over
it (capacity 0 there in both congestion reports).
The flow's own global-route stage cleared the same rows only by dropping
the rule from five clock nets. Causes that can be mended, none of them
tried yet:

- in the ECO, fewer tracks held back for pin access on met1 in those rows
  only (a region adjustment), since each marker lacks one or two tracks;
- in the floorplan, the return-buffer SRAMs one or two gcells (6.9 or
  13.8 um) higher, which keeps their top edge 0.8 um above a multiple of
  6.9 um and adds one or two gcell rows of horizontal tracks under them,
  at the cost of the centre band;
- in placement, fewer cells in those rows (a partial blockage), which
  frees pin-access room but not the tracks that through routes take.

The first can be judged on this placement at the ECO's global route
(about 45 minutes); the other two need the layout again from the
floorplan and are judged at the flow's global-route stage.

The first of these was in the ECO script at 2ab7876: in the whole global
route, met1 held back 0.10 of its tracks in place of 0.25 below each
return-buffer SRAM (y 0 to 74.16 um over each SRAM's width). Its first run
was cut off by the end of a session. The second, ``make eco
FLOW_VARIANT=r13 JOBS=12`` from 17:29 UTC, repeated the repair session
and the 1,140 markers again, applied the four region adjustments
(FLW-0929) and started the whole global route at about 17:47 UTC. By
19:34 UTC it had dropped the clock rule from twelve clock nets, one every
nine minutes or so (GRT-0273: ``ring_clk_centre_net_1``,
``ctl_clk_column_1_south_net_0``, ``ctl_clk_column_1_south_net_1``,
``ctl_clk_south_1_level_196_out``, ``u_ring/payload_clk_copy47``,
``ring_clk_group_1_south_3_out``, ``ring_clk_centre_net_0``,
``ring_clk_group_1_south_6_out``, ``u_ring/payload_clk_copy65``,
``ctl_clk_group_1_south_98_out``, ``ring_clk_group_1_south_4_out``,
``ctl_clk_group_1_south_100_out``) without ending, against five rules and
33 minutes without the adjustment. It was stopped at 19:36 UTC as not
converging, and 6d2abd8 takes the adjustment out of the ECO script again.

Set aside
---------

Run r13 is set aside with its ECO unfinished. The second mend above, the
return-buffer SRAMs two gcells higher, is run r14 (record *Run r14*), built
from the same RTL with the south pin band at 71.8 um (68e1845).
