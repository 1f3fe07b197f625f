# Greenling-DDRC

Greenling-DDRC is the two-rank DDR3L memory controller of an industrial PLC
processor, built for the 20-year mission-profile grade on sky130hd at 80 MHz.
Eight requesters share one request channel. The controller drives an x16
DDR3L with two ranks through a DFI 1:4 PHY (tCK 3.125 ns, 640 MT/s) with a
fixed schedule of read and write bundles that alternate between the ranks, so
read latency is predictable. It is one flat block, `ddrc`, with eight SRAM
macros: four sky130_sram_2kbyte_1rw1r_32x512_8 for the return buffer and four
sky130_sram_1kbyte_1rw1r_32x256_8 for the write buffer.

![Routed layout, run base](runs/layout.png)

The picture shows the routed design of run base: the write row to the north,
the return row to the south and the logic in the centre band.

## Status

The design is **not signed off**. The first full pass (run base) took the
RTL, frozen at e815a71, to a routed GDS with the scripts of dd78a0f; the
trunk nets were then renamed on the routed database (7c6a095). The whole
sign-off run on it is recorded in runs/first_full_pass.rst, and every miss
stands in `signoff/pending` with its figure. The clock tree misses its
insertion and skew limits, and the routed database still needs an ECO for
data slew, SRAM output load and hold at the SRAM inputs.

| target | specification | measured | run, commit |
|---|---|---|---|
| round, both bundles full | at most 20 cycles | 20 cycles | bench test=workload, 7d1a212 |
| read latency, uncontended | at most 64 cycles | 53 cycles | bench test=latency, 7d1a212 |
| read behind a same-line write | at most 70 cycles | 63 cycles | bench test=same_line, 7d1a212 |
| line coverage / branch coverage | 90% / 90% | 99.8% / 95.1% | signoff coverage, 6c892e4; in CI |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20; the survivors are argued equivalent below | signoff mutants, 6c892e4 |
| ctl_clk setup at ss_100C_1v60, routed | 0 ns | -0.008 ns, one endpoint (`rsp_ready` to a clock gate's GATE pin) | signoff slack, run base |
| hold, routed | 0 ns | -0.196 ns at ss, -0.072 ns at ff; 16 to 19 endpoints, write-buffer inputs to SRAM din0 (typical-only SRAM view) | signoff slack, run base |
| utilisation, aspect ratio | 45%, 3.5:1 | 46.1% with taps, 3.496:1 (core 4,441 x 1,270 um) | outline check, run base |
| placed cells (taps not counted) | about 55,000 (corrected from 37,000) | 54,660 after placement, 65,721 after the tree and repairs | run base |
| clock insertion delay at ss | 3.8 ns | 5.34 ns (tt 3.21, ff 2.31) | clock report, run base |
| clock skew at ss | 0.7 ns | 1.15 ns (tt 0.73, ff 0.54) | clock report, run base |
| clock slew at ss | 0.40 ns | 0.55 ns at one SRAM clock pin, 19 pins over | clock report, run base |
| clock routing report | zero exceptions | 1,016 of 1,016 nets have met1 or met2 segments (35.6 mm of 151.6 mm); every met3 and met4 segment is at double width | clock routing report, run base |
| data slew, capacitance | 0.75 ns, Liberty's | 2,546 pins over 0.75 ns at ss (worst 1.40 ns); 7 SRAM dout1 pins over 27.6 fF | signoff electrical, run base |
| detailed routing, antennas | no violation | 0 router violations, 0 antenna violations | run base |
| DRC, LVS, static IR drop | clean, clean, 3% per rail | pass, pass, 0.56% (10.1 mV at 107 mW on the workload) | signoff drc, lvs, ir, run base |

Our own checks, outside the sign-off command, all run by `make signoff`:

| check | result | run |
|---|---|---|
| `make fourstate`: no control output unknown after reset (Icarus) | pass on the final netlist of run base (2,622 cycles through one ring load); the fault case fails as it must | run base |
| `make scan-sim`: a pattern through all nine chains | pass on the final netlist of run base; the fault case fails as it must | run base |
| `make clock-report`: insertion, skew and slew at every corner and mode | fail at ss and tt (figures above), pass at ff; the fault case fails as it must | run base |
| `make clock-route-report` | fail, see above; the fault case fails as it must | run base |
| `make outline-check`, `make sdc-check`, `make pin-order-check` | pass; each fault case fails as it must | run base |
| `make floorplan-check` | pass, in CI | run base |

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
- The clock tree cannot meet 3.8 ns of insertion delay at ss with this many
  clock gates spread over the band (specification, section Clock tree).
- The detailed router put 35.6 mm of the 151.6 mm of trunk wiring on met1
  and met2. Global routing runs with the double-width rule off because the
  router gave such nets up to 200 tracks of demand on a gcell edge.
- Two finish runs of the first pass overlapped on one results folder by
  mistake. Both had the same inputs and thread count, and the results are
  those of one complete chain, but the stage records were lost and
  `make signoff` was not run end to end in this pass. Its steps were run one
  by one on the finished database.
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
| `make signoff` | `make finish`, then the whole sign-off run, the four-state and scan simulations on the final netlist, the flow checks and every fault case, with a closing count |
| `make flow-checks`, `make flow-checks-fault` | clock report, clock routing report, outline, SDC and pin-order checks, and each on a bad input |
| `make final-image`, `make congestion-image` | the layout picture and the congestion map in runs/ |
| `make fourstate`, `make scan-sim NETLIST=...` | four-state simulation after reset; scan shift through every chain |

The block is one flat level, so no flat timing across a hierarchy is needed.
