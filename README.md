# Greenling-DDRC

Greenling-DDRC is the two-rank DDR3L memory controller of an industrial PLC
processor, built for the 20-year mission-profile grade on sky130hd at 80 MHz.
Eight requesters share one request channel. The controller drives an x16
DDR3L with two ranks through a DFI 1:4 PHY (tCK 3.125 ns, 640 MT/s) with a
fixed schedule of read and write bundles that alternate between the ranks, so
read latency is predictable. It is one flat block, `ddrc`, with eight SRAM
macros: four sky130_sram_2kbyte_1rw1r_32x512_8 for the return buffer and four
sky130_sram_1kbyte_1rw1r_32x256_8 for the write buffer.

![Routed layout, run closing](runs/layout.png)

The picture shows the routed design of run closing: the write row to the
north, the return row to the south, the logic in the centre band, and the
routing on met1 to met4.

## Status

The design is **not signed off**. The RTL changed after freeze (c2d5007,
reasons in doc/design_review.rst) and the clock tree was rebuilt; run closing
took them to a routed GDS with no router or antenna violation
(runs/closing.rst). Its ctl_clk tree meets every clock limit, and hold
passes at every corner. The whole sign-off run on it (`signoff run
signoff/ddrc.toml -D variant=closing --record`, recorded in
runs/signoff.csv) gives **SIGNOFF OPEN**: 25 checks pass, and grid, IR,
slack and electrical are open on the rows of `signoff/pending`. These rows
are misses still to be worked, not targets missed three times, so the
block is not signed off. The ECO stage, which should take the setup,
slew and SRAM output-load misses, did not finish on run closing: its
detailed router kept refusing a few nets as non-orthogonal (DRT-1010) after
the repair, round after round, and the run was stopped.

| target | specification | measured | run, commit |
|---|---|---|---|
| round, both bundles full | at most 20 cycles | 20 cycles | bench test=workload, 29e860f |
| read latency, uncontended | at most 64 cycles | 53 cycles | bench test=latency, 29e860f |
| line coverage / branch coverage | 90% / 90% | 99.7% / 94.2% | signoff coverage, 29e860f; in CI |
| mutants, all / control | 85% / 70% | 29 of 30 / 18 of 20; the survivors are argued below | signoff mutants, 29e860f |
| ctl_clk insertion delay at ss | 3.8 ns | 3.464 ns (tt 2.084, ff 1.517) | our clock report, run closing |
| ctl_clk skew at ss | 0.7 ns | 0.453 ns (tt 0.261, ff 0.194) | our clock report, run closing |
| clock slew at ss | 0.40 ns | ctl_clk 0.368 ns; ring_clk 0.521 ns at one group stage, 5 pins over (0.405 ns at tt) | our clock report, run closing |
| register clock pins at tt | 150 ps | pass | signoff clocks, run closing |
| clock routing report | zero exceptions | 626 of 950 nets have met1 or met2 pieces longer than the 2.86 um pin stub (10.4 mm of 127.7 mm, longest 46.6 um) | our clock routing report, run closing |
| setup at ss_100C_1v60 | 0 ns | -0.477 ns, 5 endpoints (intake line to the sequencer's command address); rsp_data outputs -0.262 ns, 25 endpoints | signoff slack, run closing |
| hold, all corners | 0 ns | pass (+0.012 ns worst) | signoff slack, run closing |
| data slew, capacitance | 0.75 ns, Liberty's | 2,015 pins over 0.75 ns at ss (worst 1.186 ns, at antenna diodes); 11 SRAM dout1 pins over 27.6 fF | signoff electrical, run closing |
| utilisation, aspect ratio, die area | 45%, 3.5:1, 5.77 mm2 | 47.4% placed with taps, 3.496:1, 5.764 mm2 (the outline of RTL freeze) | signoff goals, run closing |
| placed cells (taps not counted) | about 67,000 (corrected from 55,000 at freeze and 37,000 in the first plan) | 66,810 after the tree, repairs and antenna diodes | signoff, run closing |
| detailed routing, antennas | no violation | 0 router violations, 0 antenna violations | run closing |
| DRC, LVS | clean | pass, pass | signoff drc, lvs, run closing |
| static IR drop | 3% per rail | 0.56% in run base; not judged on run closing, since 1,280 supply pins of clock delay cells are on no net | signoff ir, run base |
| gate-level simulation, equivalence, structure, power | pass | pass; 147.5 mW on the workload | signoff, run closing |

Our own checks, outside the sign-off command, all run by `make signoff`:

| check | result | run |
|---|---|---|
| `make fourstate`: no control output unknown after reset (Icarus) | pass on the final netlist of run closing (2,790 cycles through one ring load); the fault case fails as it must | run closing |
| `make scan-sim`: a pattern through all nine chains | pass on the final netlist of run closing (2,812 shift cycles); the fault case fails as it must | run closing |
| `make clock-report` | ctl_clk passes at every corner; ring_clk fails on slew at ss and tt | run closing |
| `make clock-route-report` | fail, see above; the fault case fails as it must | run closing |
| `make outline-check`, `make sdc-check`, `make pin-order-check` | pass on run base; not run on run closing | run base |
| `make floorplan-check` | pass, in CI | CI |
| `make views-check` | run closing: the LEF pin order and edges, timing from the views (within 5 ps of sign-off) and the GDS cells pass; the Liberty model at the top passes at 20 fF and fails at 80 fF on two DFI outputs (up to 64 ps against 20 ps). On run base all four pass and each fault case fails as it must | run closing, run base |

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
- ring_clk's group stage for the ring's reset synchroniser, at the west
  pin, is driven over about 2.4 mm from the ring's middle stage, which the
  placer put at 1,770 um with the ring's other registers (specification,
  Clock tree). Its input slew is 0.521 ns at ss.
- The detailed router has no layer range per net, so it joins pins of one
  clock net inside a gcell on met1 or met2, and 626 nets keep pieces longer
  than the pin stub. Trimming the global router's guides below met3 to the
  stub cut this to 712 of 1,016 nets on a clock-only route of run base's
  tree, not to zero.
- The ECO stage's detailed router stops on nets that it reads as
  non-orthogonal (DRT-1010) after the repair. The wires in the routed
  database are orthogonal when decoded; the router reads two paths on one
  layer that meet at a corner as one segment. The stage routes the named
  nets again and retries, which went from 89 nets to 1 over eight rounds
  and then rose again to 57, so the ECO on run closing was stopped.
- A global route of run closing's tree with the reordered repair (3686aff)
  passed with no overflow, setup +0.02 ns and hold +0.05 ns on the global
  routes, and replaced run closing's 5_1_grt.odb; it was stopped in
  detailed routing, so the routed results of run closing are those of
  a8af7e9.
- The tree stage put its delay cells under dont_touch before connecting
  their supplies, so their supply pins were on no net in run closing; the
  ECO stage's finishing step connects them.
- The output stage's 2:1 select (`head_q`) drives 136 `rsp_data` pins and
  misses the 5.6 ns output budget by up to 0.262 ns before the ECO.
- `make signoff` has not yet run end to end from a clean checkout; run
  closing's stages were run one by one with the same make targets.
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
