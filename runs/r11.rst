Run r11
=======

Run r11 is the first run from placement with the flow of release 1.1: the
clock cells spaced for the clock route's windows, a diode on every input
of a rule net, no slew repair in the global-route stage, and every stage
at a pinned thread count. It was built in the main checkout with ``make
global-route``, ``make route`` and then ``make signoff FLOW_VARIANT=r11
JOBS=12``: synthesis to placement with the scripts of a29ffb0 (those of
run final, whose placement area it repeats, 46.30%), the tree at 42062e8,
the global-route and routing stages at de9bbfd, and the ECO at d711412 or
later. Flow stages ran at 8 threads.

A first placement at 6df76d9 with the timing-driven repair kept virtual
(``GPL_KEEP_OVERFLOW = 0``) came to 46.67% and was withdrawn before the
tree (runs/area_breakdown.rst).

Tree
----

The tree is run final's, built again, with the spacing step of the
specification ("Clock cell spacing") after its last repair. The stage took
4.4 minutes.

::

  [INFO FLW-0933] Clock cells before spacing: 2280 cells, 476 pairs with meeting windows, 913 windows on a via stack (311 of them on pins over 2.8 um), 1212 cells beside a grid pad, 2280 inputs without a diode.
  [INFO FLW-0934] 2280 clock diodes placed, 5705.5 um2.
  [INFO FLW-0936] Spacing moved 1587 clock cells, 27.98 um at most, 4.39 um on average.
  [INFO FLW-0936] Spacing moved 3398 other cells, 21.76 um at most, 3.12 um on average.
  [INFO FLW-0933] Clock cells after the last legalisation: 2280 cells, 0 pairs with meeting windows, 116 windows on a via stack (116 of them on pins over 2.8 um), 1380 cells beside a grid pad, 0 inputs without a diode.

On the global-route stage's database with placement parasitics, our clock
report at ss gives these figures, against run final's on the same
estimate. Run final's routed figures at sign-off were 3.510 ns, 0.402 ns
and 0.369 ns for ctl_clk, so the estimate reads about 0.3 ns of insertion
and 0.1 ns of slew above the routed result. The routed figures of run r11
are not known yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ctl_clk at ss, placement estimate (func)
     - Run final
     - Run r11
   * - insertion delay
     - 3.820 ns
     - 3.953 ns
   * - skew
     - 0.361 ns
     - 0.384 ns
   * - worst clock slew
     - 0.469 ns (24 pins over 0.40 ns)
     - 0.485 ns (43 pins over 0.40 ns)
   * - ring_clk insertion, skew
     - 2.991 ns, 0.333 ns
     - 3.187 ns, 0.366 ns

About half of the rise is the diodes' load (the specification's spacing
table).

Global route
------------

The first global route of the spaced tree failed after 30 congestion
rounds:

::

  [INFO GRT-0096] Final congestion report:
  met2            830648        199909           24.07%             0 /  1 /  6
  [ERROR GRT-0116] Global routing finished with congestion.

All six gcells lie on the return row's top edge (y 489.9 to 496.8 um),
where each dout1 wire leaves its SRAM for the buf_4 placed above the pin
and met2 has no free track. With 100 rounds the first route had no
overflow, and the route after the antenna repair, still at 30 rounds,
failed on three of the same gcells. Both routes now get 100 rounds
(de9bbfd), and the stage passed:

::

  [INFO FLW-0933] Clock cells after the global-route repair: 2280 cells, 0 pairs with meeting windows, ...
  [INFO ANT-0002] Found 457 net violations.
  worst slack max 0.15
  worst slack min 0.04

The stage no longer repairs slew (run final: 8,488 cells resized and
1,203 buffers at half the limit). Its antenna repair, at a 10% ratio
margin, put in 3,060 diodes. The utilisation after the stage is 47.28%
(run final 48.15%).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Utilisation by stage
     - Placement
     - Tree
     - Global route
     - Routing
   * - run final
     - 46.30%
     - 47.04%
     - 48.15%
     - 48.18%
   * - run r11
     - 46.30%
     - 47.14%
     - 47.28%
     -

The tree stage's 0.10 points over run final are its 2,280 diodes.

Clock route judged alone
------------------------

Before the ECO, the clock route was tried twice on a copy of the
global-route database, with the routing stage running beside it (6
threads each). The counts are in the specification ("Clock route under
windows"). The first try left no marker between a clock net and anything
else and no antenna miss, but 90 spacing markers within one clock net and
one net beyond a stub. The markers lay at short met3 turns between a
diode's pin and the input that it protects, whose windows were parted as
those of different cells. With the diode's window in its cell's group
(d711412), the second try left 25 markers, all within one clock net
(release 1.0 has 36), and one net, ``ctl_clk_south_0_level_48_out``, with
four met2 pieces of 0.6 to 1.5 um away from its own pins, through the
windows of a delay cell in the next row.

Routing
-------

The detailed route converged to 0 violations in its first pass. The
antenna repair then put in 526 diodes, and the second pass stalled at 85
violations from its fifth iteration, each iteration taking 8 to 9
minutes on one tile.

ECO
---

``make signoff`` then finished the routing stage's database, had the
sign-off command extract it (228 s), and ran the ECO at 12 threads. Its
input had 3,923 slew misses over 0.75 ns on sign-off's parasitics, since
the global-route stage no longer repairs at half the limit (run final had
23). The repair session fixed them on those parasitics:

::

  [INFO FLW-0983] Input: 3923 slew misses over 0.75 ns and 4 capacitance violations, functional setup 0.285 ns, hold -0.067 ns.
  [INFO FLW-0983] After repair_design: 31 slew misses over 0.75 ns and 0 capacitance violations, functional setup 0.440 ns, hold -0.318 ns.
  [INFO FLW-0983] After hold repair: 0 slew misses over 0.75 ns and 0 capacitance violations, functional setup 0.440 ns, hold 0.020 ns.
  [INFO FLW-0988] Repairs: 259 cells added, 2743 nets changed.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ring_clk_centre_net_4
  [INFO FLW-0983] Repairs, after global routing: 0 slew misses over 0.75 ns and 0 capacitance violations, functional setup 0.576 ns, hold -0.256 ns.

The incremental global route of the 2,743 changed nets took 20 minutes
and lifted the clock rule from 7 clock nets to ease congestion. The clock
route (189 s) and its check in a session of its own gave:

::

  [INFO FLW-0913] Clock route of 857 nets: 29 markers; on a clock net with another clock net 0, with a signal net or its pin 0, with a supply 0, with an unnamed shape 0, within one clock net 29 (release 1.0: 36); 0 elsewhere. 2 nets unrouted or with met1 or met2 beyond a pin stub, 0 clock nets over the antenna ratio.
  [INFO FLW-0913] Nets beyond a pin stub: ctl_clk_column_0_south_net_1 ctl_clk_south_0_level_48_out
  [INFO FLW-0915] The clock route fails its check, so the ECO falls back to the whole route of every net.

So the ECO routes every net again from its guides, as release 1.0's did,
and the clock routing report fails on this run as on release 1.0.

The first ECO (d711412) was ended by the end of a working session, with
its whole route at 198 violations after 39 of 64 iterations. The ECO was
run again at 69bf55f, which calls the router up to twice more from its
wires when a whole route leaves violations (FLW-0978) and judges hold on
the routed wires in the slew rounds (FLW-0991). Everything before the
whole route repeated exactly, and so did the route: 114 violations after
its 64 iterations.

::

  [WARNING FLW-0978] The detailed route left 114 violations, so the router runs again from its wires (call 1 of 2).

Every one of the 114 was a met1 or met2 short between an SRAM macro and
one of 11 nets made by the ECO's own repairs (``wire``, ``load_slew`` and
``hold`` buffers' nets). In the repair session's database these nets had
one guide box each on li1, met1 and met2 over all their pins, up to 1,048
um long and across the macros. That box is the fallback (FLW-0977) for a
changed net that the incremental global route leaves without a guide,
written for nets within one gcell; run r11's incremental route left 72
such nets, 2 to 36 pins each. The second call of the router rose to 222
violations, and the run was stopped.

Two probes in scratch sessions (3 threads) found the cause in the
incremental mode. On the repair session's database, a second incremental
route of the 72 nets guided none of them in 2 s. One call of
``global_route`` guided all of them in 13 s with no overflow. On run
r11's routed database with the wires and guides of 615 nets removed, the
same call routed only those 615 and left the guides of 667 of 670 sampled
routed nets unchanged (the other 3 were among the 615), in 4 s.

The ECO now guides its changed nets with that call (ce2777c), keeps the
box fallback for nets within one gcell and stops on any longer net
without a guide (FLW-0976). The repair session's guide step took 435 s
instead of 1,234 s, and no net needed the fallback:

::

  [INFO FLW-0977] Repairs: 0 changed nets in one gcell with no guide from the global route get guides over it.

The clock route and its check repeated the fourth column of the
specification's table (25 markers within one clock net, 1 net beyond a
stub), so the ECO fell back to the whole route once more. That route
converged to no violation in 10 iterations (about 35 minutes at 12
threads; the stopped route had stood at 114 after 64). Five antenna
rounds followed, each routing again from the wires:

::

  [INFO GRT-0012] Found 245 antenna violations.
  [INFO GRT-0012] Found 31 antenna violations.
  [INFO GRT-0012] Found 7 antenna violations.
  [INFO GRT-0012] Found 1 antenna violations.
  [INFO GRT-0012] Found 1 antenna violations.
  [INFO FLW-0919] Clock route: 640 of 857 clock nets with met1 or met2 beyond a pin stub: ...
  [INFO FLW-0980] ECO step detailed_route took 5222 s.

The rounds stop after five, and the ECO does not count antenna
violations on signal nets after the last one, so the one that the fifth
round found may reach sign-off. The whole route leaves 640 clock nets
beyond a stub, against 487 on release 1.0's route.

The first round on the routed wires (the platform's extraction) found
slew over the ECO's 0.60 ns target on 530 nets and no hold miss:

::

  [INFO FLW-0983] Slew round 0, extracted: 4794 slew misses over 0.60 ns and 0 capacitance violations, functional setup 0.562 ns, hold 0.033 ns.
  [INFO FLW-0917] Slew round 0: 530 nets over 0.60 ns, 445 drivers resized, 44 buffers at the loads.

The clean build of release 1.0's flow logged 46 slew misses over 0.60 ns
at this point (runs/release.rst), so the global-route stage's half-limit
repair that run r11 dropped returns as work in the ECO's rounds, each a
global route of the changed nets and a detailed route from the wires.

The round then stopped the stage when it legalised its 489 changed cells:

::

  [WARNING DPL-0011] Padding check failed (1).
   u_return_buffer/g_slice\[1\].u_sram/u_macro_79
  [ERROR DPL-0033] detailed placement checks failed.

That cell is a tie cell (``conb_1``) between two antenna diodes that the
antenna rounds had placed against it. The tie cells' padding (one free
site on each side, against npc.2 at some neighbours) is kept by
legalisation, but the antenna repair places its diodes without it. On the
saved routed database (``eco_routed.odb``) the placement check fails on
that one cell with the padding and passes without it. The ECO now clears
the padding for its placement check after each legalisation and sets it
again (the flow's fill stage does the same), so sign-off's DRC judges
those sites. That change has not been run on the block.

ECO at 76109e7
--------------

The ECO ran again in the main checkout (``make eco FLOW_VARIANT=r11
JOBS=12``, every flow stage of run r11 kept by its hash) with the padding
change. Its repair session (935 s), clock route (246 s) and clock check
repeated the run at ce2777c exactly: 25 markers, all within one clock
net, and 1 net beyond a stub (``ctl_clk_south_0_level_48_out``), so it
fell back to the whole route (FLW-0915). The whole route and its antenna
rounds repeated too: 54,980 violations down to 0 in 10 iterations, then
rounds of 245, 31, 7, 1 and 1 antenna violations (694, 141, 16, 1 and 1
diodes), each routed back to 0, 5,775 s in all, and 640 of 857 clock nets
beyond a stub. After the fifth round the router's antenna check still
found one pin over the rule:

::

  [INFO ANT-0002] Found 1 net violations.
  [INFO ANT-0001] Found 1 pin violations.

It is ``u_write_buffer/_21554_/A1`` (a ``mux2_1`` input, gate area
0.126 um2) on ``u_write_buffer/mask_read_q[12]``, with a met1 side area
ratio of 823.72 against 400. Read from the saved route
(``eco_routed.odb``): the global route had put a 145 um stretch of the
net on met1, the detailed router laid a 132 um met1 run along it, and it
joined the driver's pin and all nine of the net's diodes (placed 13 to
18 um from the pin by the rounds) through met2. At met1 the gate
therefore sees the run with no diffusion, and each round's diode did not
help; the repair then reports ``GRT-0243`` (no repair on a net with
diodes). The ECO did not count antenna violations on signal nets at the
time, so this pin would have reached sign-off.

Slew round 0 then ran as at ce2777c (4,794 pins over 0.60 ns on 530
nets, 445 drivers resized, 44 buffers). Legalisation and the placement
check passed with the padding change, the changed nets' global route
ended with one overflow (``GRT-0115``, a pin in a gcell with no
horizontal capacity), and the detailed route went from 9,228 violations
to 0 in 6 iterations. The antenna repair after it found 44 violations and
placed 84 diodes, and the next detailed route stopped the stage:

::

  [ERROR DRT-0352] Input route guides are congested.

A probe found the cause (scratch, 2 threads, two sessions on
``eco_routed.odb``): 200 nets lose their wires and guides, the layers keep
3% of their capacity, and ``global_route -allow_congestion`` ends
congested with no guide marked; the antenna repair then found 6
violations and placed 16 diodes. Without ``-allow_congestion`` the repair
left 91 guides marked congested; with it, none. The ECO's antenna repair
now allows congestion as the global route of its changed nets does, and
as the flow's global-route stage already calls it (5dce103).

For the antenna pin, the slew rounds now count gate pins on signal nets
over the rule on each round's route, give each a ``buf_8`` of its own at
the pin (``ECO_ANTENNA_BUFFER``; input gate area 0.7425 um2, which puts
the same run at about 140 against 400), and stop with the other misses
if any is left after the last round (FLW-0918). On the saved route the
count names that one pin, and the buffer is inserted there, driving only
the mux input. Its route and the rounds after it have not yet run on the
block.

A scratch probe of the rounds from the saved route with the new script
(attempt limit raised to 20 for the probe) counted the pin and buffered
it in round 0 (45 cells added, 1,068 nets changed), then spent its
detailed route calls on the router's refusal of wires read back from the
saved database as non-orthogonal (DRT-1010: 96, 60, 26, 13, 7, 4, 2, 2,
2, 1, then 66, 35, 25, 22, 16, 11, 11, 7, 1, then 60 nets), as the probe
at 70faae3 did, and was stopped by hand after 20 calls without reaching
the antenna repair. The refused wires are the short slanted joins from
off-grid pins to the track, at the ports on the north and south edges
(for example ``rsp_data[100]`` from y = 1,290.30 to 1,289.62 um) and at
SRAM pins (y = 490.17 um). The ECO runs its rounds in the
session that routed, which reads no wires back.

A second scratch probe (12 threads, the script of 5dce103 with a start
of its own) read the same saved route, counted the one pin, buffered it
(1 cell added, 2 nets changed), guided the changed nets, removed every
wire and routed every net again from its guides, as the ECO's whole
route does (54,887 violations to 0). The mux input was no longer over the
rule, nor after the antenna round that followed. That route is not the
ECO's: it kept the 853 diodes of the ECO's own antenna rounds, and it
left 92 other gate pins on 75 nets over the rule (among them an SRAM's
``web0``), which one antenna round with ``-allow_congestion`` (100 diodes)
took to 10 pins on 5 nets, routed back to 0 violations without DRT-0352.
In the ECO such pins go to its further antenna rounds and then to the
slew rounds' buffers.

ECO at 411a050
--------------

``make eco FLOW_VARIANT=r11 JOBS=12`` in the main checkout, with the ECO
of 5dce103 (the antenna repair with ``-allow_congestion``, and gate pins
over the antenna rule counted and buffered in each slew round). Every
flow stage was kept by its hash. Up to the end of the whole route the run
repeated the one at 76109e7: the clock route left 1 net beyond a stub
and fell back (FLW-0915), the whole route went to 0 violations, the five
antenna rounds found 245, 31, 7, 1 and 1 violations, and 640 of 857
clock nets were left beyond a stub. The detailed-route step took 3,647 s
(5,775 s at 76109e7, the same thread count).

Both changes of 5dce103 then did their work in the stage. Slew round 0
named the one gate pin over the rule and buffered it, and no later round
named one:

::

  [INFO FLW-0923] Slew round 0: 1 gate pins on signal nets over the antenna rule: u_write_buffer/_21554_/A1
  [INFO FLW-0923] Slew round 0: 1 buffers (sky130_fd_sc_hd__buf_8) at gate pins over the antenna rule.

Each round's antenna repair after its route (41, 3, 0 violations in
round 0; 19, 1, 0 in round 1) routed back without DRT-0352, after a
global route that had finished with congestion (GRT-0115) in round 0.

The slew rounds did not converge:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Round
     - Pins over 0.60 ns, extracted
     - Nets over
     - Drivers resized
     - Buffers at loads
   * - 0
     - 4,794
     - 530
     - 445
     - 44
   * - 1
     - 1,248
     - 186
     - 107
     - 39
   * - 2
     - 408
     - 102
     - 35
     - 26

Setup stayed at +0.529 ns or better and hold at +0.031 ns or better on
the extracted wires in every round. The run was stopped by hand during
round 2's route, because the log showed that a fourth judgement would
stop the stage (FLW-0918): in every round about 41 of the nets over the
target were neither resized nor buffered (530 - 445 - 44, 186 - 107 - 39,
102 - 35 - 26), and the worst pins in round 2 were still at 0.93 ns.
Logs are kept in the scratch folder of that session, not here.

Two causes, read from the log and from scratch sessions (3 threads, the
slow corner only) on the saved whole route (``eco_routed.odb``) with the
platform's extraction, which gave the same 4,794 pins:

* The nets were named by the timer. With the hierarchical netlist the
  timer names a pin's net in the scope of its module, and 41 of the 530
  names had no net in the database (for example ``ret_wr_data[41]``,
  ``cfg[209]`` and ``u_write_buffer/input_strb_q[4]``), so the resize and
  the buffer returned nothing for them, without a message.
* The buffer at the loads was one ``buf_4`` at the middle of all of them,
  which drove them all. On the ring's scan-enable nets, whose loads (the
  clock gates' SCE pins) spread over 380 by 630 um, that buffer's output
  read 1.56 ns in round 1, and pins that had read 0.71 ns in round 0 read
  1.60 ns.

The resizer's own ``repair_design`` on the same extraction found 536
nets, resized 415 cells and added 39 buffers in 5 s, and left 1,202 pins
over 0.60 ns on the extracted wires, since it judges the nets that it
changes on its own estimate; 990 of those pins were antenna diodes on
long nets. It is not used in the rounds.

98b1b6e changes the rounds. A miss maps to the database's flat net at its
pin, and a miss that maps to no net stops the stage (FLW-0925). Where the
driver is already the strongest of its family, the loads are split into
groups whose box is at most 150 um in half-perimeter (``ECO_LOAD_SPAN``),
each with a ``buf_4`` of its own at its middle that drives that group
alone, and a single group far from the driver gets its buffer halfway
between them. The rounds run up to five times (``ECO_SLEW_ROUNDS``). In
a scratch session on the saved route, round 0's repair with this code
took all 530 nets: 480 drivers resized, 106 buffers on 50 nets, no net
left. In the same session the new stop fired on a net that is not in the
database and on a report line that names neither a pin nor a port, a
random set of 40 loads over 600 by 400 um fell into 23 groups each within
the span, and every net named by the round was in the database.

ECO at 98b1b6e
--------------

``make eco FLOW_VARIANT=r11 JOBS=12`` again, with the rounds of 98b1b6e.
Its repair session now found every net over the limit after
``repair_design`` and gave them 9 buffers (6 at 411a050). The clock route
again left 1 net beyond a stub and fell back. The whole route went to 0
violations, its five antenna rounds found 239, 22, 6, 1 and 1, 643 of 857
clock nets were left beyond a stub, and the detailed-route step took
2,805 s. Slew round 0 again named ``u_write_buffer/_21554_/A1`` over the
antenna rule and buffered it, and no later round named a pin. Every
round's antenna repair routed back without DRT-0352. Every net over the
target was now repaired in its round:

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 22 24

   * - Round
     - Pins over 0.60 ns, extracted
     - Nets over
     - Drivers resized
     - Buffers at loads (nets)
     - Functional setup, extracted; before the round's route
   * - 0
     - 4,953
     - 549
     - 476
     - 155 (73)
     - +0.535 ns; +0.535 ns
   * - 1
     - 847
     - 125
     - 83
     - 93 (42)
     - +0.568 ns; +0.568 ns
   * - 2
     - 396
     - 62
     - 26
     - 85 (36)
     - +0.543 ns; +0.427 ns
   * - 3
     - 272
     - 46
     - 13
     - 73 (33)
     - +0.327 ns; +0.156 ns
   * - 4
     - 211
     - 38
     - 8
     - 72 (30)
     - +0.092 ns; -0.079 ns

Hold stayed between +0.025 and +0.029 ns on the extracted wires. The run
was stopped by hand after round 4's repair, since 38 nets could not reach
none in the fifth judgement, and setup was falling round by round. Logs
are kept in the scratch folder of that session.

The tail, read from the rounds' reports: in round 2 the worst pins were
an output buffer's input and the 20 antenna diodes on its net, at
1.44 ns, behind a ``buf_4`` that round 1 had put halfway along the net
(0.64 ns in round 1, behind its ``buf_16`` driver). In round 3 the worst
were registers of the retimer's write data (``wrdata_q[69]`` and others,
the strongest of their family) driving the inputs of three to five group
buffers, at up to 1.09 ns. A ``buf_4`` at a group relieves a weak driver
but weakens a strong one, and a weak driver still drives the wire to its
groups; each round's new buffers then lengthen the paths through them,
which took setup down.

85eb352 and 2d048bc change the rounds again: the group buffers are
``buf_16`` (``ECO_LOAD_BUFFER``); a driver that is not a ``buf`` or
``clkbuf`` of drive 8 or more first gets one at its output that takes
every load, and the groups hang on its net; and a functional setup miss
on the extracted wires stops the stage (FLW-0918). In a scratch session on
this run's whole route (slow corner only), round 0's repair took all 510
nets that it found there: 465 drivers resized, 132 buffers on 45 nets, no
net left and no load without a driver.

``make eco`` at 2d048bc was started in the same session and stopped by
hand at the session's end, in round 0's route. Up to there: the repair
session gave 13 buffers to nets over the limit after ``repair_design``;
the clock route again left 1 net beyond a stub and fell back; the whole
route's step took 2,527 s and left 646 of 857 clock nets beyond a stub.
Round 0 then read:

::

  [INFO FLW-0983] Slew round 0, extracted: 4623 slew misses over 0.60 ns and 0 capacitance violations, functional setup 0.625 ns, hold -0.050 ns.
  [INFO FLW-0923] Slew round 0: 1 gate pins on signal nets over the antenna rule: u_write_buffer/_21554_/A1
  [INFO FLW-0917] Slew round 0: 517 nets over 0.60 ns, 458 drivers resized, 166 buffers at the loads of 59 nets, 0 nets left as they are:
  [INFO FLW-0991] Slew round 0: hold was -0.050 ns on the routed wires and is 0.023 ns after the resizer's hold repair.
  [INFO FLW-0988] Slew round 0: 204 cells added, 1356 nets changed.
  [INFO FLW-0983] Slew round 0, before routing: 744 slew misses over 0.60 ns and 0 capacitance violations, functional setup 0.625 ns, hold 0.023 ns.

Round 0's new code ran in the stage without a stop and legalised its
cells; whether the rounds converge is not yet known.

Results
-------

Run r11's ECO has not yet given a database, so run r11 has no sign-off
figures and release 1.1 is not built. What the ECO's own session
measured on the platform's extraction, on its whole route before the
first slew round and after the last round that ran (the run at 98b1b6e;
not sign-off's figures):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Whole route, before slew round 0
     - Slew round 4, before its repair
     - Release 1.0 (run final_eco, sign-off)
   * - setup, functional mode
     - +0.535 ns
     - +0.092 ns
     - +0.495 ns
   * - hold
     - +0.026 ns
     - +0.026 ns
     - +0.035 ns at ff
   * - pins over 0.60 ns
     - 4,953, on 549 nets
     - 211, on 38 nets
     - none over 0.75 ns at sign-off, worst 0.639 ns
   * - router violations; gate pins over the antenna rule
     - 0; 1 (``u_write_buffer/_21554_/A1``, buffered in round 0)
     - 0; 0
     - 0; 0
   * - clock nets beyond a pin stub
     - 643 of 857
     - 643 of 857
     - 487 of 857

Next steps: ``make eco FLOW_VARIANT=r11 JOBS=12`` at 2d048bc or later
(about 65 minutes to the end of the whole route and its antenna rounds at
12 threads, then 13 to 20 minutes a slew round, up to five), then the
views, ``make signoff`` and the release run, about 2 hours after the ECO.
If the rounds still leave misses or lose setup, the next cause to read is
the route of the changed nets round the SRAM rows, where the output
buffers' nets gathered their diodes.

A scratch probe then ran the slew rounds alone from the saved routed
database (``eco_routed.odb``), with a copy of the ECO script at 70faae3
whose only change starts the finish session at its rounds. The padding
change held: round 0 legalised its 489 changed cells, passed the
placement check and guided 1,066 changed nets. Its detailed route then
stopped eight times on wires that the router refused as non-orthogonal
(DRT-1010, 213 messages, port and scan nets among them), which the ECO
removes net by net (96, 60, 26, 13, 7, 4, 2 and 2 nets), and the session
ended on its limit of eight. The route of a session that reads its wires
from a saved database meets this, as the ECO's own comments record for a
test design, which is why the ECO runs its rounds in the session that
routed. Each stop named other nets, most of them DFI port nets whose
met2 wires leave their pins on the south edge at a slant (for example
``dfi_address_p1[1]`` from y = 1.70 um to 2.38 um), and the limit of eight
was reached while the count still fell. Neither point has been run in the
ECO itself.
