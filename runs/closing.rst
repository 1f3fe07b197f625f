Run closing
===========

Run closing takes the RTL after freeze (c2d5007) through the revised clock
tree (scripts of f698686), global routing with the clock rule on (a8af7e9),
detailed routing and the ECO stage (ef52ec9). Every stage ran at 8 threads in its own
results folder (build/flow/results/sky130hd/ddrc/closing, and closing_eco
for the ECO). The outline is the one fixed at freeze.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min
     - 51,577 cells, 2,411,429 um2 with the macros
   * - floorplan and placement
     - 17 min
     - 46% utilisation in the frozen core (4,441.3 x 1,270.2 um); nine scan
       chains of 1,373 or 1,374 flops on ctl_clk and 841 on ring_clk
   * - clock tree and repair
     - 3 min
     - 1,674 ctl_clk tree cells, 1,201 leaves, 48 gate copies in all; 286
       hold buffers; flow's estimate +0.04 ns setup, +0.05 ns hold
   * - global route
     - 7 min
     - no overflow with the double-width rule on all 950 clock nets above
       the leaves; repair_design on the global routes; antenna repair
   * - detailed route
     - 68 min
     - 0 violations, 0 antenna violations after the antenna rounds
   * - finish
     - 4 min
     - 66,810 cells besides taps, fill and macros

Clock tree
----------

The clock report on the routed database (flow's extraction, derates of the
functional constraints) at ss_100C_1v60:

::

  func   ss_100C_1v60  ctl_clk  sinks 11002  buffers 1803  gates  48  insertion 3.464 ns  skew 0.453 ns  slew 0.368 ns (ctl_clk_pin_1/A)
         ctl_clk  ungated  10474 sinks, latest arrival from 3.011 to 3.444 ns
         ctl_clk  gated      512 sinks, latest arrival from 3.149 to 3.464 ns
         ctl_clk  sram        16 sinks, latest arrival from 3.129 to 3.455 ns
         ctl_clk  gate outputs: worst slew 0.153 ns
         ctl_clk input slew by trunk stage: port 0.368, pin 0.368, feeder 0.300, middle 0.331, half 0.350, column 0.299, column_north 0.245, column_south 0.246
  func   ss_100C_1v60  ring_clk sinks   841  buffers  406  gates 129  insertion 3.154 ns  skew 0.609 ns  slew 0.521 ns (ring_clk_group_0_band_18/A)
  FAIL  func ss_100C_1v60 ring_clk: 5 clock pins over 0.40 ns slew, worst 0.52101 ring_clk_group_0_band_18/A

.. list-table:: ctl_clk against run base, routed, ss
   :header-rows: 1

   * - Figure
     - Limit
     - Run base
     - Run closing
   * - insertion delay
     - 3.8 ns
     - 5.34 ns
     - 3.464 ns
   * - skew
     - 0.7 ns
     - 1.15 ns
     - 0.453 ns
   * - worst clock slew
     - 0.40 ns
     - 0.55 ns
     - 0.368 ns

The routed tree is faster than its placement estimate (3.73 ns with the
platform's values), because the double-width trunk has half the resistance
of the minimum-width wire that the estimate assumes.

ring_clk passes insertion and skew, but one group stage, the one for the
ring's reset synchroniser next to the west pin, is driven over about 2.4 mm
from the ring's middle stage and reaches 0.521 ns of slew at ss and
0.405 ns at tt. The fix is a local pair of inverters off the pin stage for
that group, with delay cells to balance it. It was found after the tree was
routed and is not in this run.

Clock routing
-------------

With the rule on in global routing, the clock nets above the leaves used
met1 and met2 for 15.7 mm of 127.7 mm (run base: 35.6 of 151.6 mm), and no
such segment is longer than 46.6 um (run base: 500 um). 4,471 of the met1 and
met2 pieces are pin-access stubs; 2,188 others, on 626 of the 950 nets, are
longer than the stub that the specification allows, so the clock routing
report fails.

::

  950 clock nets above the leaf buffers, 127701 um routed, 626 with exceptions
    met1/met2: 4471 stubs (5295.0 um), 2188 other segments (10392.0 um, longest 46.55 um)
  CLOCK ROUTE REPORT FAIL (626)

Sign-off
--------

The whole sign-off run on run closing (``signoff run signoff/ddrc.toml -D
variant=closing --record``, 34 minutes at 8 jobs) wrote runs/signoff.csv:

::

  SIGNOFF FAIL ddrc (not signed off): 24 passed; failed: crossings; open: grid, ir, slack, electrical

.. list-table:: Against run base
   :header-rows: 1

   * - Check
     - Run base
     - Run closing
   * - setup at ss
     - -0.008 ns, 1 endpoint
     - -0.477 ns, 5 endpoints; outputs -0.262 ns, 25
   * - hold
     - -0.196 ns (ss) to -0.072 ns (ff)
     - pass at every corner (+0.012 ns)
   * - clocks (register clock pins at tt)
     - 124 pins over 150 ps
     - pass
   * - data slew over 0.75 ns at ss
     - 2,546 pins, worst 1.40 ns
     - 2,015 pins, worst 1.186 ns
   * - gate-level simulation
     - pass
     - pass (24 of 24, after the testbench's traffic fix of 2960e7f)
   * - DRC, LVS
     - pass
     - pass

Crossings failed on the slot-table judge, whose stage registers sample the
held payload in every cycle with no enable; they are listed as scheme other
with the reason (a38d7f3). The whole run again with --record then gave:

::

  SIGNOFF OPEN ddrc (not signed off): 25 passed; open: grid, ir, slack, electrical
 Grid and IR fail on the
1,280 supply pins of the tree's delay cells, which the tree stage put under
dont_touch before connecting supplies; the ECO's finishing step connects
them but did not run.

The ECO stage ran its repairs (25 SRAM output buffers, 742 cells resized,
2 delay cells at SRAM inputs, setup +0.004 ns and hold +0.022 ns on the
platform's extraction), but its detailed router refused 89, then 46, 23, 9,
6, 3, 2, 1 and 1 nets as non-orthogonal (DRT-1010), and then 57. The run was
stopped, so no figure of it is signed.

After the sign-off run, a make of the flow checks on run closing started the
global route stage again, because its scripts had changed (3686aff). That
global route passed (no overflow, setup +0.02 ns and hold +0.05 ns on the
global routes, 9,236 clock guides below met3 cut to the pins) and replaced
run closing's 5_1_grt.odb; it was stopped in detailed routing, before any
routed result changed.

Worst paths
-----------

From the sign-off run's timing reports (build/signoff/ddrc/timing), worst
path of each mode, corner and check. The 25 ``rsp_data`` outputs miss their
5.6 ns budget by up to 0.262 ns at ss in func (output setup).

::

  func  ss_100C_1v60  setup -0.477 ns  u_intake/g_entry[3].line_q[0]$_DFFE_PP_ -> u_sequencer/cmd_address[1]$_DFF_PN0_
  func  ss_100C_1v60  hold  +0.094 ns  u_write_buffer/g_slice[3].u_sram/read_address_q[7]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro
  func  ff_n40C_1v95  setup +4.084 ns  u_return_buffer/g_slice[1].u_sram/u_macro -> u_return_buffer/g_slice[1].u_sram/read_data[18]$_DFF_PN0_
  func  ff_n40C_1v95  hold  +0.012 ns  u_write_buffer/g_slice[3].u_sram/read_address_q[7]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro
  shift ss_100C_1v60  setup +3.579 ns  u_ring/payload[14]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ss_100C_1v60  hold  +0.094 ns  u_write_buffer/g_slice[3].u_sram/read_address_q[7]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro
  shift ff_n40C_1v95  setup +9.719 ns  u_ring/payload[14]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ff_n40C_1v95  hold  +0.012 ns  u_write_buffer/g_slice[3].u_sram/read_address_q[7]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro

Clock report at tt and ff (routed, flow's extraction):

::

  func   tt_025C_1v80  ctl_clk  insertion 2.084 ns  skew 0.261 ns  slew 0.244 ns
  func   tt_025C_1v80  ring_clk insertion 1.818 ns  skew 0.289 ns  slew 0.405 ns (ring_clk_group_0_band_18/A)
  func   ff_n40C_1v95  ctl_clk  insertion 1.517 ns  skew 0.194 ns  slew 0.200 ns
  func   ff_n40C_1v95  ring_clk insertion 1.272 ns  skew 0.167 ns  slew 0.365 ns
