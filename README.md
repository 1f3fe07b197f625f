# Greenling-DDRC

Greenling-DDRC is the two-rank DDR3L memory controller of an industrial PLC
processor, built for the 20-year mission-profile grade on sky130hd at 80 MHz.
Eight requesters share one request channel. The controller drives an x16
DDR3L with two ranks through a DFI 1:4 PHY (tCK 3.125 ns, 640 MT/s) with a
fixed schedule of read and write bundles that alternate between the ranks, so
read latency is predictable. It is one flat block, `ddrc`, with eight SRAM
macros: four sky130_sram_2kbyte_1rw1r_32x512_8 for the return buffer and four
sky130_sram_1kbyte_1rw1r_32x256_8 for the write buffer.

![Routed layout, run final_eco](runs/layout.png)

The picture shows the routed design of run final_eco: the write row to the
north, the return row to the south, the logic in the centre band, and the
routing on met1 to met4.

## Status

**The block is not yet signed off.** Release 1.0 (0c3d5d5, run final_eco)
passes the sign-off command, but five faults were found in its RTL and
constraints after its sign-off (design review rows 34 to 38), so it must
not be used:

- Entries for a busy bank could wait past the fairness bound of A + ENTRIES
  frames (1,897 cycles against 720 in the bench's busy-bank phase).
- A ring reset during the reload after a ctl reset could change the ring
  payload while the ctl side could still apply it.
- `rd_align` 3, which acts as 2, made the load judge refuse a legal table.
- The payload exception of the constraints covered 90 of the 272 payload
  flops.
- The entry age was sized for A + ENTRIES frames without the refreshes
  and ZQCS of the bound. At `QUEUE_DEPTH` 6 it saturated and lower
  requesters were granted ahead of an older urgent line (5,116 cycles
  against 3,763 in `make bench-depth6`). At the built depth 2 the bound
  allowed waits past the 31 frames that the 5-bit age counts, at long
  frames and short refresh intervals, though no bench run reached them
  (25 frames at most).

Release 1.1 mends them, in the RTL of 655cd3a and the constraints of
26202fc. The function-level checks of the sign-off command pass on it
(`make signoff-function JOBS=2` on 2c78d22: bench 16 of 16, lines 99.69%,
branches 94.97%, mutants 28 of 30 and 18 of 20), `make bench` passes 12 of
12 and `make bench-depth6` passes.

Its layout is run r15 (runs/r15.rst): the RTL of 655cd3a, the floorplan of
68e1845, whose south pin band of 71.8 um cleared the rows under the return-
buffer SRAMs that run r13's ECO could not route (runs/r13.rst; design
review row 39), and the flow of c1652e2, whose route stage runs one antenna
round in place of five since the ECO routes every net again. Run r15's
global-route stage ended with no overflow and every clock net under its
rule, at -0.34 ns of setup and +0.05 ns of hold on the flow's estimate and
48% design area. It was routed to 0 violations and finished at -0.22 ns of
setup at ss on the platform's extraction. Its ECO's repairs on sign-off's
parasitics ended at +0.201 ns setup and +0.023 ns hold with 0 slew misses
before routing, and its whole global route left no overflow. The ECO then
falls back to the whole detailed route of every net (8 clock nets beyond a
pin stub), which reaches 0 violations, and its antenna rounds (654, 133, 12
and 0 diodes) each route to 0 again. Run r15 has been built four times
with the same figures at every stage that more than one build reached.

**`make signoff` stops in the ECO.** On the fourth build (`make signoff
JOBS=12` at b9f2def, the ECO from its start in one session, FLOW_VARIANT
base), the ECO's first slew round judged the whole route on the platform's
extraction at 5,935 pins over its 0.60 ns target and functional setup
-0.137 ns, resized 596 drivers, put 257 buffers at the loads of 93 nets,
repaired setup to +0.256 ns on the estimate, and routed to 0 violations
with two antenna rounds. The second slew round judged 2,432 pins over 0.60
ns and functional setup -0.436 ns, and its first buffer stopped the
session with EST-0104 ("inconsistent parasitics state") from the
parasitics estimator; `make signoff` then exited 2 in `eco-route`
(`make[1]: *** [Makefile:839: run] Error 1`), with no ECO database, no
sign-off run and no record. The global router's critical-net mode, which
had estimated parasitics in the first round's global route, is now off
in the rounds (edb44d8; see Known weaknesses), but no round after the
first has yet run with it: `make signoff` at edb44d8 resumed the ECO
from the kept whole route, and the first round's global route, which in a
resumed session reroutes 2,515 read-back nets as well, had not ended
after 108 minutes and was stopped (runs/r15.rst). The ECO's setup repair
in the slew rounds (5208b2b) passed the first round, where the code before
it stopped on the -0.137 ns.

So release 1.1 has no ECO database and no sign-off figures of its layout,
and the views in `handoff/` are still release 1.0's, with the partial
payload exception in both SDCs. The last layout that was finished and
signed off is release 1.0's (0c3d5d5, run final_eco), which carries the
five faults above and must not be used. Runs r12, r13 and r14, earlier
layouts of release 1.1's RTL, were set aside with their ECOs unfinished.
From an empty build folder the chain to the ECO's slew rounds takes about
six hours: 3 h 20 min to the ECO's whole detailed route on the third
build's machine, then 2 h 12 min for that route and its antenna rounds and
40 minutes for the first slew round on the fourth build's.

The requirements sign a design off only when the sign-off command passes
and our own scripts pass as well. Two of ours fail on release 1.0, and each
keeps a row open in `signoff/pending`:

- `clock-route-report`: 487 of 857 clock nets above the leaf buffers keep
  met1 or met2 pieces longer than the pin stub on release 1.0. Seven
  attempts missed it, and the stop rule applies. The seventh spaced the
  clock cells, gave every rule-net input a diode at the tree stage and
  judged the clock route alone: its best route, and the ECO's own route
  of run r11 at ce2777c, left 1 net beyond a stub and no other exception,
  so the ECO fell back to the whole route (runs/r11.rst). The job is done
  only when this report shows no exception.
- `outline-check`: 48.2% placed utilisation against 45 +- 2% on release
  1.0, on the outline fixed at RTL freeze. Without the global-route stage's
  half-limit slew repair, run r11 came to 47.35% after routing, before its
  ECO (runs/area_breakdown.rst), still over the 47.0% edge. A study on
  that database with sign-off's parasitics took 5,561 cells with 1 ns of
  setup slack to a smaller drive, 17,418 um2 or 0.31 points, not in the
  flow. Release 1.1's first four mends add about 6,000 um2 of synthesized
  cells and the wider age 3,635 um2 more (run r13's synthesis, 2,429,645
  um2 with the macros, against run r12's), and runs r13, r14 and r15 read
  48% after their global-route stages.

Release 1.0 and the state of release 1.1, side by side. Release 1.1 has
no sign-off figures of its layout yet; its column gives the sign-off
command's function-level checks (`make signoff-function JOBS=2` on
2c78d22) and run r15's flow reports up to its finish stage.

| figure | limit | release 1.0 (run final_eco, sign-off) | release 1.1 (2c78d22; run r15, flow reports) |
|---|---|---|---|
| bench runs | all pass | pass | 16 of 16 items (sign-off, seed 1); `make bench` 12 of 12; `make bench-depth6` pass |
| line / branch coverage | 90% / 90% | 99.68% / 94.28% | 99.69% / 94.97% |
| mutants, all / control | 85% / 70% | 29 of 30 / 18 of 20 | 28 of 30 (2 proved equivalent) / 18 of 20 |
| setup, functional | 0 ns | +0.495 ns at ss (shift +3.971 ns) | -0.22 ns at ss after the finish stage (platform extraction); -0.429 ns on sign-off's parasitics of that database, before the ECO; +0.201 ns after the ECO's repairs, before its route; -0.436 ns on the platform's extraction after the ECO's first slew round |
| hold | 0 ns | +0.035 ns at ff (+0.089 tt, +0.233 ss) | +0.05 ns after the global-route stage (flow estimate); +0.023 ns on sign-off's parasitics after the ECO's repairs, before its route |
| data slew | 0.75 ns | 0 pins over, worst 0.639 ns | 5,539 pins over on sign-off's parasitics of the finished route, before the ECO; 0 after the ECO's repairs, before its route; 2,432 pins over the ECO's 0.60 ns target on the platform's extraction after its first slew round; not judged on a final database |
| static IR drop | 3% | 0.72% (12.95 mV) | not run |
| power, workload | recorded | 148.8 mW | not run |
| placed utilisation | 45 +- 2% | 48.2% | 48% after the route stage (flow's design area) |
| clock routing report | 0 exceptions | 487 of 857 nets | not judged on a final database; the ECO's clock route left 8 of 1,000 nets beyond a pin stub |

**Release 1.0 is commit 0c3d5d5**, built by run final_eco. The whole
sign-off run of run final_eco, recorded on 9c3d94c (`signoff run
signoff/ddrc.toml -D variant=final_eco --record`, in runs/signoff.csv),
gives **SIGNOFF PASS** with 29 checks passed, and `signoff run
signoff/ddrc.toml -D variant=final_eco --release` on 0c3d5d5 gives
**SIGNOFF PASS** with 30 checks passed, the record check included
(runs/release.rst). Setup, hold, slew, capacitance, clocks, routing,
antennas, DRC, LVS, IR drop, power, equivalence and gate-level simulation
pass. Our clock report passes, and the hand-off views of run final_eco pass
all their checks.

Run final_eco's ECO read a sign-off extraction of run final that was made
outside the Makefile (build/signoff-record). Built from a clean checkout of
7ca7ba6 with `make finish FLOW_VARIANT=final JOBS=8` and then `make signoff
FLOW_VARIANT=final JOBS=12`, the ECO used the platform's extraction
instead, and the closing count was "8 passed, 2 failed": SIGNOFF FAIL on
electrical (11 pins over 0.75 ns at ss in both modes, worst 1.077 ns), and
the flow checks on the clock routing report (488 nets) and the outline
check. runs/release.rst gives that build and the commands that rebuild
release 1.0 exactly.

| target | specification | measured | run, commit |
|---|---|---|---|
| round, both bundles full | at most 20 cycles | 20 cycles | bench test=workload, signoff goals, run final_eco at 7239d8a |
| read latency, uncontended, with the default slot table | at most 64 cycles | 53 cycles | bench test=latency, run final_eco at 7239d8a |
| line coverage / branch coverage | 90% / 90% | 99.68% / 94.28% | signoff coverage, run final_eco at 7239d8a |
| mutants, all / control | 85% / 70% | 29 of 30 / 18 of 20; the survivors are argued below | signoff mutants, run final_eco at 7239d8a |
| ctl_clk insertion delay at ss | 3.8 ns | 3.510 ns (tt 2.118, ff 1.534) | our clock report, run final_eco at 7239d8a |
| ctl_clk skew at ss | 0.7 ns | 0.402 ns (tt 0.234, ff 0.168) | our clock report, run final_eco at 7239d8a |
| ring_clk insertion, skew at ss | 3.8 ns, 0.7 ns | 3.026 ns, 0.505 ns | our clock report, run final_eco at 7239d8a |
| clock slew at ss | 0.40 ns | ctl_clk 0.369 ns, ring_clk 0.379 ns | our clock report, run final_eco at 7239d8a |
| register clock pins at tt | 150 ps | pass | signoff clocks, run final_eco at 7239d8a |
| clock routing report | zero exceptions | 487 of 857 nets have met1 or met2 pieces longer than the 2.86 um pin stub (6.80 mm of 127.9 mm, longest 51.8 um; run final 493 nets); missed in seven attempts, in `signoff/pending`. The seventh (run r11) is described above. The fourth, clock nets routed first under met1/met2 windows, left 3 of 519 nets in its first round but could not hold the routed clock wires in later router calls (runs/clock_route_probe.rst). The fifth held them as special nets: 5 nets with exceptions after the clock route and 39 violations after the signal route, but 568 conflicts between clock nets of different rounds, which the route of every net did not mend (4,470 violations; runs/clock_route_held.rst). The sixth routed all of them in one call under windows parted between nets, with met1 blocked over other nets' pins, then held them: the signal route converged to no violation and 2 nets had exceptions, but the one call left 17 conflicts between clock nets and 14 within one, and sign-off failed its routing, DRC, LVS and antenna checks on that database (runs/clock_route_together.rst) | our clock routing report, run final_eco at 7239d8a; runs s7 at 075d954, s8 at 89f5e81 and s9 at 2ac4764 |
| setup at ss_100C_1v60 | 0 ns | +0.495 ns (func), +3.971 ns (shift) | signoff slack, run final_eco at 7239d8a |
| hold, all corners | 0 ns | +0.035 ns at ff (+0.089 tt, +0.233 ss) | signoff slack, run final_eco at 7239d8a |
| data slew, capacitance | 0.75 ns, Liberty's | 0 pins over at any corner; worst 0.639 ns at ss (an SRAM addr1 pin); worst SRAM dout1 load 8.92 fF against 27.56 fF | signoff electrical, run final_eco at 7239d8a |
| utilisation, aspect ratio, die area | 45%, 3.5:1, 5.77 mm2 | 48.2% placed with taps, 3.496:1, 5.764 mm2 (the outline of RTL freeze) | signoff goals, run final_eco at 7239d8a |
| placed cells (taps not counted) | about 67,000 (corrected from 55,000 at freeze and 37,000 in the first plan) | 67,231 | signoff placement, run final_eco at 7239d8a |
| detailed routing, antennas | no violation | 0 router violations, 0 antenna violations | signoff routing and antenna, run final_eco at 7239d8a |
| DRC, LVS | clean | pass, pass | signoff drc, lvs, run final_eco at 7239d8a |
| static IR drop | 3% per rail | 0.72% (12.95 mV) | signoff ir, run final_eco at 7239d8a |
| gate-level simulation, equivalence, structure, power | pass | pass; 148.8 mW on the workload | signoff, run final_eco at 7239d8a |

Run final's commits: 941a50c for synthesis to placement, 69b0d7b for the
clock tree to the GDS (its scripts for the earlier stages are unchanged).
Run final_eco adds the ECO stage of 7239d8a.

Our own checks, outside the sign-off command. `make signoff` on run
final_eco ended with "8 passed, 2 failed": the sign-off run, which failed
only on the electrical row of `signoff/pending` that nothing failed under
any more (removed in 9c3d94c, then recorded as above), and the flow
checks, where the clock routing report and the outline check fail and the
clock report, SDC and pin-order checks pass:

| check | result | run |
|---|---|---|
| `make fourstate`: no control output unknown after reset (Icarus) | pass on the final netlist (2,790 cycles through one ring load); the fault case fails as it must | run final_eco at 7239d8a |
| `make scan-sim`: a pattern through all nine chains | pass on the final netlist (2,812 shift cycles, every length and bit as expected); the fault case fails as it must | run final_eco at 7239d8a |
| `make clock-report` | pass in both modes at every corner, both clocks; the fault case (a weak column stage) fails as it must | run final_eco at 7239d8a |
| `make clock-route-report` | fail, see above; the fault case fails as it must | run final_eco at 7239d8a |
| `make outline-check` | fail: 48.2% placed utilisation against 45 +- 2% (repair buffers and antenna diodes; row in `signoff/pending`); the fault case fails as it must | run final_eco at 7239d8a |
| `make sdc-check`, `make pin-order-check` | pass; each fault case fails as it must | run final_eco at 7239d8a |
| `make floorplan-check` | pass, in CI | CI |
| `make bench-depth6`: the bench built at `QUEUE_DEPTH` 6, run `full_bank`, every queue entry a ready write of one bank with a refresh and a ZQCS of each rank every 236 cycles; no grant may pass an urgent ready line of its bank that has seen more frame starts, and every wait is held to (A + ENTRIES + R + Z) frames and 3 cycles, R and Z counted at the pins | pass: longest wait 2,756 cycles against a bound of 2,963 (12 REF and 12 ZQCS) on rank 1 bank 2 and on rank 0 bank 5 at the 40-cycle frame, and 4,595 against 5,673 (20 and 20) at `frame_cycles` 63. On the RTL of 60809d9 it fails: 5,116 cycles against 3,763 (22 and 22) and 165 grants ahead of an older urgent line on rank 1, 10,391 against 8,697 and 106 such grants at `frame_cycles` 63. Built against a design of depth 2, it fails on the lines each requester holds (3 against 6). Outside CI, since the target took 12 minutes from an empty folder on 4 threads, nearly all of it the build (the run takes under 1 s) | `make bench-depth6 BUILD=<folder>` at 3fd54af (RTL of 8714804); the same with `BENCH6_RTL_DIR=<rtl/ of 60809d9>`, and with `BENCH6_TOP_RTL=rtl/ddrc.sv`, each in a folder of its own |
| `make views-check` | pass: the LEF pin order and edges, timing from the views (setup and hold within 5 ps of sign-off), the Liberty model at the top (within 2 ps at the specified 20 fF and 20 ps at 80 fF; run final failed at 80 fF by up to 75 ps before the ECO's pin buffers) and the GDS cells; each fault case fails as it must | run final_eco at 7239d8a |
| ECO stop on nets without wires (FLW-0999) | fails on the ECO test copy with two open nets, passes on run final | ecotest3, run final |
| ECO stop on nets without guides (FLW-0976) | fails on run final's database with the guides of one net removed, passes on it as it is and in run final_eco | run final, run final_eco |
| `make clock-windows-test`: the blockages, pieces, rounds, halos and cell groups of the clock route's windows on random inputs | pass; the fault case (a bad result handed in on purpose for each) fails as it must; a test of a build script, so outside CI since the windows are judged by the clock route's own check | run by hand on the window code of 0afd6e2 (5 of 5 pass, the fault case fails 5 of 5) |
| `bash .ci/run` (CI) | 5 passed, 0 failed | a fresh clone of 61acbc5 with an empty HOME (15 minutes, beside the ECO's single-threaded global route) |
| ECO record of what the slew rounds leave (FLW-0918) | on a routed copy of the platform's gcd example at a 2.2 ns clock with the target at 0.35 ns and no round, it names 47 nets with 275 pins over and setup -5.946 ns and writes the database; from the whole route at a 5 ns clock, target 0.60 ns and three rounds, the rounds resized 7, 2 and 1 drivers, ran the setup repair to 0.21 ns in each (-3.234 ns to -2.358 ns in the first; the example misses its clock at ss), named the 1 net (11 pins) left with setup -2.215 ns, and wrote the database. The stop that this record replaced fired there at 0.25 ns (19 nets over after 3 rounds) | scratch copies of the platform's gcd example at 2.2 and 5 ns (54% placed utilisation), 4 threads |
| ECO slew rounds without the global router's critical-net mode (EST-0104) | on run r15's fourth build's whole route, a scratch session that extracts, edits 300 nets, runs the ECO's global route of the changed nets (14 overflow markers), extracts again and edits 50 nets: with the mode on (source unset or placement) the route estimates parasitics and the second edits stop on EST-0104; with `grt::set_critical_nets_percentage 0` the second edits pass. On the gcd copy, whose rounds meet no congestion, three rounds at a 0.45 ns target give the same figures with the setting as without it (rc 0) | three scratch sessions of the ECO's scripts on run r15's `eco_routed.odb`, 4 threads; the gcd copy at 5 ns with the scripts of 8c51ae7 and b9f2def, 4 threads |
| ECO count of gate pins over the antenna rule and their buffers (FLW-0923, named with FLW-0918 when left) | names the one pin over the rule on run r11's saved whole route (`u_write_buffer/_21554_/A1`), and the buf_8 goes in at that pin driving it alone; in the ECO at 411a050 and at 98b1b6e, slew round 0 named that pin and buffered it, and no later round named a pin | scratch sessions on run r11's `eco_routed.odb` at 5dce103's code, 2 and 12 threads; run r11's ECO at 411a050 and 98b1b6e, 12 threads (runs/r11.rst) |
| ECO antenna repair with `-allow_congestion` | after a congested global route, the repair without the option left 91 guides marked congested (the cause of DRT-0352), with it none; in the ECO at 411a050 and 98b1b6e every slew round's antenna repair routed back without DRT-0352, after a congested global route in round 0 | two scratch sessions on run r11's `eco_routed.odb`, 2 threads; run r11's ECO at 411a050 and 98b1b6e |
| ECO stop on a slew miss that maps to no database net (FLW-0925) | fires on a net name that is not in the database, on a report line that names neither a pin nor a port, and twice on the buffer at a weak driver while that code was wrong (the new net looked up without its module path, then a buffer inserted without its list of loads, which left a diode behind); on run r11's whole route every net named by a round is in the database (530 and 510 nets) | scratch sessions on run r11's `eco_routed.odb` with the code of 98b1b6e and 85eb352, 2 threads |
| `make clock-route-probe`: the clock nets routed alone under windows on a copy of a routed database | a probe, not a check; see runs/clock_route_probe.rst | run final_eco's ECO state |

## Known weaknesses

- The slot table is judged when it is loaded, so a table that passes does
  not reach the run-time overlap check at the timing it was judged with. A
  refused table's load still applies its timing fields, and the kept table
  is not judged again at the new timing, so it can reach the run-time
  overlap check (the default table at `twtr` 7, for example), which then
  delays and skips heads and sets `overlap_error`. No bench run covers the
  head delay.
- Four mutants of the sign-off command's mutant check survive on
  release 1.1's RTL and bench (28 of 30 caught, 2 proved equivalent, and
  18 of 20 in control logic, `make signoff-function JOBS=2` on 2c78d22):
  the slot-table judge's bundle register without reset (ddrc_ring.sv line
  297), which loads the working table in every ctl_clk cycle and is read
  only when a load is applied, at the earliest some cycles after the
  reset's release; an inverted bit of the run-time read guard's step
  (ddrc_sequencer.sv line 632), which acts only when a table kept by a
  refused load runs at new timing, as no bench run does; the working copy
  without reset (ddrc_ring.sv line 472, which the check names
  `u_retimer.cfg`), which the reload after every ctl reset overwrites and
  with which every bench run passes; and the command register's chip
  selects without reset (ddrc_sequencer.sv line 1020), whose next value in
  reset is all ones and whose pins come from a retimer register that keeps
  its reset. Release 1.0 left the last three. This rests on reasoning and,
  for release 1.0, on hand-made copies of each mutant that passed every
  bench run, not on a proof; no copies were made for release 1.1. The
  mutants are drawn from the netlist, so the wider entry age changed the
  draw, and the judge's register is new in it. The bench run
  `reset_table` checks that the table itself returns to its defaults after
  a ctl reset. A survivor on release 1.1's first bench, one age comparison
  of the critical-requester logic stuck at 1, is caught by a phase of
  `test=starve`.
- Slew is repaired on estimates, before the antenna diodes and the
  detailed routes exist. A long net that the router sends round the SRAMs
  on met1 and met2 can miss the limit: 22 diodes on one scan net in run
  final (0.836 ns), and four nets (worst 1.164 ns) when the first version
  of the ECO routed every net globally again. The ECO now keeps the input's
  global route for every net it does not change, and run final_eco passes
  with 0.111 ns to spare. After routing, the ECO now extracts its own
  routes with the platform's rules and repairs every pin over 0.60 ns,
  and functional setup under 0.21 ns by cell sizing and pin swaps,
  routing again, for up to five rounds; what they leave is named
  (FLW-0918), the ECO writes its database, and the sign-off command
  judges slew, timing and antennas on its own parasitics. Since the
  global-route stage no longer repairs slew at half the limit, these
  rounds carry more of the repair (549 nets in run r11's first round).
  No run of them has yet converged on this block: at 98b1b6e the fifth
  judgement still found 38 nets, and setup had fallen from +0.535 to
  +0.092 ns, before the rounds repaired setup. On run r15's fourth build
  the first round's repairs and route took the pins over 0.60 ns from
  5,935 to 2,432 but functional setup on the extraction from -0.137 to
  -0.436 ns, and the second round stopped the stage (next item). A session that resumes
  from the kept whole route is not known to finish: on a routed copy of
  the platform's gcd example its first round's detailed route stopped
  with seven nets broken (DRT-0206), and on run r15's third build the
  global route of its first round, which reroutes 2,515 read-back nets
  around the kept wires, disabled the clock rule on 9 clock nets
  (GRT-0273), as on run r12, and had not ended after 108 minutes at
  edb44d8. A scratch session that kept the read-back wires until the
  round's detailed route (global route under ten minutes) stopped in that
  route with DRT-0206 on 9,297 broken nets (runs/r15.rst). So after a
  failure the ECO is run again from its start.
- The ECO's slew rounds run the global router with its critical-net mode
  off. In that mode a round's global route that met congestion estimated
  parasitics from the global route, and the next round's first resizer
  edit after reading its extraction stopped the stage with EST-0104
  ("inconsistent parasitics state"; run r15's fourth build, slew round
  1). A probe on that build's whole route stopped on EST-0104 without the
  setting and passed with it, but no round after the first has yet run on
  the block with it. The rounds' global routes order the changed nets
  without timing.
- On that gcd copy at a 0.30 ns target, the legalisation of the second
  slew round stopped the stage with DPL-0036 after its third attempt,
  where 13 new or resized cells found no place with every unchanged cell
  near them free (301 freed within 20 um; the spans of 40 and 80 um freed
  no more on that small core). The block's first round legalised at once;
  its later rounds have not been reached.
- The antenna repair places a diode near a gate, but the detailed router
  may join it through a higher layer, where it does not count: in run r11
  one mux input kept a met1 ratio of 824 against 400 with nine diodes on
  its net. The ECO now counts gate pins over the rule on each slew round's
  route and gives each a buf_8 of its own, and stops if any is left after
  the last round; in run r11's ECO at 411a050 and 98b1b6e that pin was
  buffered in round 0 and no later round found one.
- The ECO reroutes every net in detail from the kept guides, since routing
  only the changed nets among the kept wires did not converge on test
  copies of run final (5,808 and 1,494 violations). A second ECO round on
  its own output has not been tried.
- The ECO puts a buffer at each output pin driven from over 100 um away
  (104 pins on run final_eco). The tree stage does not, so the placer and
  the repairs still leave output buffers far from their pins before the
  ECO (700 um for `dfi_wrdata_p3[29]` in run final).
- The detailed router has no layer range per net, so it joins pins of one
  clock net inside a gcell on met1 or met2: 487 nets keep pieces longer
  than the pin stub in run final_eco. Routed alone with met1 and met2
  blocked outside windows at their pins, the clock nets nearly meet the
  stub rule (3 of 519 nets in a first round), but the router holds no net
  routed by an earlier call fixed: with its guides it routes the net again,
  without them it leaves shorts it cannot mend (run s7, stopped in the
  ECO). Held as special nets with their pins disconnected, the clock wires
  stay in place and the signal route converges (39 violations in run s8),
  but a round routed against the held wires of earlier rounds breaks the
  rule's spacing and in places the minimum spacing (568 violations on the
  clock route alone), and the route of every net with the rule back on
  does not mend it (runs/clock_route_held.rst). Both probes' code is in
  flow/scripts/clock_route.tcl; the ECO does not use it.
- A session that reads routed wires from a saved database meets wires
  that the detailed router refuses as non-orthogonal (DRT-1010), mostly
  on DFI port nets at the south edge. The ECO removes them net by net and
  stops after eight router calls. A scratch probe of run r11's slew
  rounds read from the saved route reached that limit while the count
  still fell (96 nets down to 2), so the ECO keeps its rounds in the
  session that routed.
- The fairness bound that the specification derives for the built RTL is
  (A + ENTRIES + R + Z) frames plus 3 cycles, R and Z being the refreshes
  and the ZQCS of the entry's rank during the wait: 723 cycles without refresh at
  `QUEUE_DEPTH` 2, 3 cycles over A + ENTRIES frames (section Fairness and
  aging). The bench holds the busy-bank and saturating phases to 720
  cycles and one frame more for each refresh in the wait, and measured
  497 cycles at most (bench run `test=starve` on 973ccc7's RTL, which is
  26202fc's).
- The oldest-urgent order costs a little throughput on mixed random
  traffic: over the ten round windows of `bad_table` and `table_refused`
  at seeds 0 to 7, with release 1.0's traffic, release 1.1's RTL filled
  0.904 full bundles and 5.46 lines a round against release 1.0's 0.930
  and 5.52, with 14% more slots masked by an urgent entry's bank
  reservation. With traffic that fills every bundle the two are equal
  (1.634 and 1.631 full bundles a round), and the round target is met.
  Those windows now run that traffic, because mixed traffic rarely filled
  three bundles in a row, and no slot with a candidate was ever left
  empty.
- The run-time overlap check delays and skips heads but does not keep the
  read returns of consecutive read bundles apart. A load whose table is
  refused still applies its `rd_align` fields, so a kept table with two
  read bundles of different ranks can run at a read-return distance that
  the judge would have refused. The default table has no such pair.
- `make fourstate` without `NETLIST` does not build: Icarus cannot
  elaborate the slot-table judge's variable indexes in the ring. The
  four-state run is made on the final netlist, where it passes.
- The kit's SRAM models print every access, because the wrappers cannot set
  the model's VERBOSE parameter (the flow's netlist reader takes no
  parameters on macro instances).

The run table and the record of each run are in [runs/](runs/runs.rst).
Open items are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ddrc` is the top |
| tb/ | self-checking testbench with a DDR3 and DFI PHY model |
| model/ | Python reference model and the Murphi models |
| tests/cases/ | cases generated by the reference model, and flow check inputs |
| flow/ | constraints by mode, ORFS configuration and hook scripts |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, integration notes, design review, models |
| runs/ | run table, run records and the layout picture |

## Tools

The project needs these tools on the path: the `signoff` command (the
project's sign-off), Verilator 5, Icarus Verilog, Yosys with read_slang,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and rumur for
`make model`. The sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros must
be in `$PDK_ROOT`. ImageMagick's `convert` makes the layout picture.

## Commands

One command builds a release from a clean checkout, with build/ an empty
folder or a link to one:

```
make signoff JOBS=12
```

It runs every flow stage at the thread count that flow/flow.mk pins for
it (8, and 14 for the two detailed routes), since the routes repeat exactly only
at a fixed count, and JOBS sets only the sign-off command's parallel jobs.
FLOW_VARIANT only names the run's folders, so the command builds the flow
of the checkout, and the flow has changed since release 1.0. Release 1.0 is
rebuilt from a checkout of 0c3d5d5 with the commands of its release record
(runs/release.rst), which have not been run end to end. Release 1.1 is run r15,
built by that command under the default FLOW_VARIANT (base, so the folders
are `base` and `base_eco`), which has not yet run to its end (see Status).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: CI's steps below, with a closing count |
| `make ci` | sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks; early sign-off of the placed database; the floorplan check and its fault case |
| `make bench` | the testbench's twelve runs |
| `make bench-depth6` | the testbench built at `QUEUE_DEPTH` 6 and its run `full_bank` (outside CI) |
| `make model` | the Murphi models (outside CI); `make model-faults` shows each removed rule caught |
| `make place` | synthesis, floorplan and placement |
| `make finish` | the clock tree, global and detailed routing and the GDS; each stage reruns only when its inputs' content changes (each input's file name and bytes, not its path, and the stage's thread count) |
| `make signoff-extract` | the sign-off command's own extraction of a run's final database (`signoff run --only parasitics`), kept while the database is unchanged |
| `make eco` | `make finish` and its extraction, then the ECO stage on the routed database: SRAM output buffers, buffers on slew misses and at far output pins, hold and setup repair on sign-off's parasitics; the clock nets above the leaves routed alone under windows and judged alone; the signal route around them (or, when the clock route fails its check, the whole route of release 1.0), antenna rounds, and up to five rounds that repair slew, hold and functional setup (to 0.21 ns) and route again until no pin is over 0.60 ns and no path misses on the ECO's extraction, then name what they leave (FLW-0918) for sign-off to judge; supplies and GDS, into the run `FLOW_VARIANT`_eco |
| `make signoff` | every stage it needs from an empty build folder (`make eco`), then the hand-off views and their checks, the whole sign-off run with `--record` (which compares the views with `handoff/`), the four-state and scan simulations on the final netlist, the flow checks, and every fault case, with a closing count |
| `make views`, `make views-check`, `make views-check-fault` | the hand-off views of a run, the checks on them, and each check on a bad input; the LEF, Liberty, SDC and pin-order views are committed in `handoff/` |
| `make clock-route-leftovers CHECK_ODB=...` | a listing of every exception of the clock routing report, every marker that names a clock net above the leaves and every antenna violation on them, with the pins and windows near it |
| `make flow-checks`, `make flow-checks-fault` | clock report, clock routing report, outline, SDC and pin-order checks, and each on a bad input |
| `make clock-route-probe PROBE_ODB=...` | a probe outside the flow: the clock nets above the leaf buffers routed alone under met1/met2 windows on a copy of a routed database (`PROBE_SIGNALS=1` also routes the other nets around them); results in the run's own folder |
| `make final-image`, `make congestion-image` | the layout picture and the congestion map in runs/ |
| `make fourstate`, `make scan-sim NETLIST=...` | four-state simulation after reset; scan shift through every chain |

These scripts stay in the tree outside the build and CI. Each served a
study or an ECO that release 1.1's layout does not need. Each runs at the
commit of its last change, given here with the record of its run:

| script | what it did | commit, record |
|---|---|---|
| `make rename-clock-nets` (flow/scripts/rename_clock_nets.tcl) | renamed the trunk nets of the first full pass on its routed database | 7c6a095 (runs/first_full_pass.rst) |
| `make clock-route-probe` (flow/scripts/clock_route_probe.tcl) | the clock nets routed alone under windows on a copy of run final_eco's ECO state | 499de02 (runs/clock_route_probe.rst) |
| `make clock-route-leftovers` (flow/scripts/clock_route_leftovers.tcl) | the leftovers of run s9's clock route and of probe p11 | 71d0447 (runs/clock_route_leftovers.rst) |
| flow/scripts/area_breakdown.tcl | area by stage and repair of run final | f349ade (runs/area_breakdown.rst) |
| flow/scripts/downsize_study.tcl | the downsizing study on run r11's routed database | 46cc6d1 (runs/area_breakdown.rst) |

The block is one flat level, so no flat timing across a hierarchy is needed.
