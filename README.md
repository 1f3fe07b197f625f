# Greenling-DDRC

Greenling-DDRC is the two-rank DDR3L memory controller of an industrial PLC
processor, built for the 20-year mission-profile grade on sky130hd at 80 MHz.
Eight requesters share one request channel. The controller drives an x16
DDR3L with two ranks through a DFI 1:4 PHY (tCK 3.125 ns, 640 MT/s) with a
fixed schedule of read and write bundles that alternate between the ranks, so
read latency is predictable. It is one flat block, `ddrc`, with eight SRAM
macros: four sky130_sram_2kbyte_1rw1r_32x512_8 for the return buffer and four
sky130_sram_1kbyte_1rw1r_32x256_8 for the write buffer.

![Routed layout, run final](runs/layout.png)

The picture shows the routed design of run final: the write row to the
north, the return row to the south, the logic in the centre band, and the
routing on met1 to met4.

## Status

The design is **not signed off**. Run final (runs/final.rst) took the RTL
of 941a50c from a fresh clone to a routed GDS with no router, antenna, DRC
or LVS violation. The whole sign-off run on it (`signoff run
signoff/ddrc.toml -D variant=final --record`, recorded in runs/signoff.csv)
gives **SIGNOFF OPEN**: 28 checks pass and electrical is open on its row of
`signoff/pending`. The sign-off command on its routed database passes
setup and hold in both modes at every corner, the clocks, grid, IR drop,
power, gate-level simulation and equivalence; it leaves **electrical**
open: 23 pins over the 0.75 ns data slew limit at ss (22 antenna diodes on
one scan net, worst 0.836 ns, and one output pin at 0.809 ns) and one SRAM
dout1 pin at 28.97 fF against 27.56 fF. Our clock report passes in both
modes at every corner; our clock routing report fails (493 of 857 nets
have met1 or met2 pieces longer than the pin stub). The ECO stage that
should take the last electrical misses has not yet finished on run final,
and `make signoff` has not run end to end from a clean checkout; there is
no release.

| target | specification | measured | run, commit |
|---|---|---|---|
| round, both bundles full | at most 20 cycles | 20 cycles | bench test=workload, 941a50c |
| read latency, uncontended | at most 64 cycles | 53 cycles | bench test=latency, 941a50c |
| line coverage / branch coverage | 90% / 90% | 99.68% / 94.28% | signoff coverage, 941a50c |
| mutants, all / control | 85% / 70% | 29 of 30 / 18 of 20; the survivors are argued below | signoff mutants, 941a50c |
| ctl_clk insertion delay at ss | 3.8 ns | 3.529 ns (tt 2.127, ff 1.544) | our clock report, run final |
| ctl_clk skew at ss | 0.7 ns | 0.410 ns (tt 0.231, ff 0.167) | our clock report, run final |
| ring_clk insertion, skew at ss | 3.8 ns, 0.7 ns | 3.043 ns, 0.531 ns | our clock report, run final |
| clock slew at ss | 0.40 ns | ctl_clk 0.369 ns, ring_clk 0.380 ns | our clock report, run final |
| register clock pins at tt | 150 ps | pass | signoff clocks, run final |
| clock routing report | zero exceptions | 493 of 857 nets have met1 or met2 pieces longer than the 2.86 um pin stub (7.3 mm of 127.9 mm, longest 40.6 um); missed in three attempts, in `signoff/pending` | our clock routing report, run final |
| setup at ss_100C_1v60 | 0 ns | +0.479 ns (func), +3.963 ns (shift) | signoff slack, run final |
| hold, all corners | 0 ns | +0.005 ns at ff (+0.073 tt, +0.204 ss) | signoff slack, run final |
| data slew, capacitance | 0.75 ns, Liberty's | 23 pins over 0.75 ns at ss (worst 0.836 ns); 1 SRAM dout1 pin at 28.97 fF against 27.56 fF | signoff electrical, run final |
| utilisation, aspect ratio, die area | 45%, 3.5:1, 5.77 mm2 | 48.2% placed with taps, 3.496:1, 5.764 mm2 (the outline of RTL freeze) | signoff goals, run final |
| placed cells (taps not counted) | about 67,000 (corrected from 55,000 at freeze and 37,000 in the first plan) | 66,957, of them 4,404 antenna diodes | signoff, run final |
| detailed routing, antennas | no violation | 0 router violations, 0 antenna violations | run final |
| DRC, LVS | clean | pass, pass | signoff drc, lvs, run final |
| static IR drop | 3% per rail | 0.72% (12.95 mV) | signoff ir, run final |
| gate-level simulation, equivalence, structure, power | pass | pass; 148.7 mW on the workload | signoff, run final |

Run final's commits: 941a50c for synthesis to placement, 69b0d7b for the
clock tree to the GDS (its scripts for the earlier stages are unchanged).

Our own checks, outside the sign-off command, all run by `make signoff`:

| check | result | run |
|---|---|---|
| `make fourstate`: no control output unknown after reset (Icarus) | pass on the final netlist of run final (2,790 cycles through one ring load); the fault case fails as it must (run closing) | run final |
| `make scan-sim`: a pattern through all nine chains | pass on the final netlist of run final (2,812 shift cycles, chains of 1,373, 1,374 and 841 flops); the fault case fails as it must (run closing) | run final |
| `make clock-report` | pass in both modes at every corner, both clocks; the fault case (a weak column stage) fails as it must | run final |
| `make clock-route-report` | fail, see above; the fault case fails as it must | run final |
| `make outline-check` | fail on run final: 48.2% placed utilisation against 45 +- 2% (repair buffers and antenna diodes; row in `signoff/pending`); the fault case fails as it must | run final |
| `make sdc-check`, `make pin-order-check` | pass; each fault case fails as it must | run final |
| `make floorplan-check` | pass, in CI | CI |
| `make views-check` | run final: the LEF pin order and edges, timing from the views and the GDS cells pass; the Liberty model at the top matches at the specified 20 fF and fails at 80 fF on 20 outputs (up to 75 ps against 20 ps; cause in `signoff/pending`). On run base all four pass, and each fault case fails as it must | run final, run base |

## Known weaknesses

- The slot table is now judged when it is loaded, so no table that passes
  can reach the run-time overlap check at the allowed timing settings. The
  check stays as a guard, and its head delay is covered by no bench run.
- Three mutants of the sign-off command's mutant check survive (29 of 30
  caught, 18 of 20 in control logic): an inverted bit of the run-time read
  guard's step, which never acts at the allowed settings because every
  accepted table meets the same spacing at load; one bit of the working
  copy (bundle 1's enable) without reset, which every accepted load sets to
  its reset value of 1; and the phase-1 chip selects of the command
  register without reset, whose next value in reset is all ones and whose
  pins come from a retimer register that keeps its reset. This rests on
  reasoning and on hand-made copies of each mutant that pass every bench
  run, not on a proof. The bench run `reset_table` checks that the table
  itself returns to its defaults after a ctl reset.
- Antenna repair adds diodes to the same long net round after round (22
  on one scan net in the global route stage of run final), after the slew
  repair, which breaks the slew limit there. The whole global route after
  that repair also changes the routes, so the detailed-route stage found
  332 antenna violations more.
- Output buffers can end up far from their pins (778 um for
  `dfi_wrdata_p3[22]` in run closing, 0.809 ns of slew at
  `dfi_wrdata_p3[29]` in run final). Such pins fail the slew limit and make
  the Liberty model's load slope differ from the block's own timing.
- The detailed router has no layer range per net, so it joins pins of one
  clock net inside a gcell on met1 or met2: 493 nets keep pieces longer
  than the pin stub in run final.
- The ECO stage does not yet finish clean. Its repairs work on sign-off's
  parasitics (23 slew and 1 load miss to none on a test copy of run
  final), and its incremental global route passes, but the detailed router
  left 5,808 violations on the kept wires (met3 spacing around the clock
  rule's wires, and shorts along one net), and the stage now stops there.
  Earlier versions failed otherwise: the router refused kept wires as
  non-orthogonal (DRT-1010) after a whole new global route of run closing,
  an incremental global route with the resizer at work inside it stopped
  with GRT-0228, and a whole new route of every net throws away the routes
  that the repairs were judged on (runs/final.rst).
- `make signoff` has not yet run end to end from a clean checkout: on run
  final it was stopped in its ECO stage.
- The bench case bad_table depends on mixed random traffic filling whole
  bundles, and fails from one seed that the gate-level simulation does not
  use.
- The kit's SRAM models print every access, because the wrappers cannot set
  the model's VERBOSE parameter (the flow's netlist reader takes no
  parameters on macro instances).

The run table and the record of each run are in [runs/](runs/runs.rst).
Open sign-off items are listed in `signoff/pending`.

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

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: CI's steps below, with a closing count |
| `make ci` | sign-off of lock, design, bench, coverage and mutants; the flow through global placement with its checks; early sign-off of the placed database; the floorplan check and its fault case |
| `make bench` | the testbench's twelve runs |
| `make model` | the Murphi models (outside CI); `make model-faults` shows each removed rule caught |
| `make place` | synthesis, floorplan and placement |
| `make finish` | the clock tree, global and detailed routing and the GDS; each stage reruns only when its inputs' content changes |
| `make eco` | the ECO stage on the routed database: SRAM output buffers, slew, hold and setup repair, incremental routing, supplies and GDS, into the run `FLOW_VARIANT`_eco |
| `make signoff` | `make eco`, then the whole sign-off run with `--record`, the four-state and scan simulations on the final netlist, the flow checks, the hand-off views and their checks, and every fault case, with a closing count |
| `make views`, `make views-check`, `make views-check-fault` | the hand-off views of a run, the checks on them, and each check on a bad input |
| `make flow-checks`, `make flow-checks-fault` | clock report, clock routing report, outline, SDC and pin-order checks, and each on a bad input |
| `make final-image`, `make congestion-image` | the layout picture and the congestion map in runs/ |
| `make fourstate`, `make scan-sim NETLIST=...` | four-state simulation after reset; scan shift through every chain |

The block is one flat level, so no flat timing across a hierarchy is needed.
