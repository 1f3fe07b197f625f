First full pass
===============

Run base took the frozen RTL (last change e815a71) through synthesis,
floorplan, placement, the clock tree, global and detailed routing and the
GDS, with the scripts of commit dd78a0f. It is the first routed database
of the full design, and the whole sign-off was run on it.

Floorplan and placement
-----------------------

The pin bands grew from 45 to 58 um before this run (review row 18). A trial
global route of the earlier placement, with the clock rule off and ten
rounds, had left 1,214 overflow, most of it in the south band under return
slice 1 and on DFI nets sent straight across the return SRAMs. The same trial
on the new placement left 308.

.. list-table:: Placement
   :header-rows: 1

   * - Item
     - Value
   * - placed cells (taps not counted)
     - 54,660, with 48,543 taps
   * - utilisation, aspect ratio
     - 44% after placement, 3.5:1 (core 4,441 x 1,270 um)
   * - setup at ss, flow constraints
     - +0.011 ns
   * - hold at ff
     - +0.104 ns

Clock tree
----------

The trial tree of the plan (buffered H to four taps, builder levels below)
reached 6.96 ns of insertion delay and 2.73 ns of skew at ss. We rebuilt it
in four steps, each judged on the placement estimate at ss with the aging
derate (ctl_clk, func):

.. list-table:: ctl_clk after the tree, ss_100C_1v60
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Worst slew (ns)
   * - trial: clkbuf_16 H to four taps (old RTL, depth 4)
     - 6.96
     - 2.73
     - 1.10
   * - clkinv_16 trunk, region buffers by kind
     - 5.18
     - 2.16
     - 0.38
   * - regions for small and far gates, balance stages
     - 5.19
     - 1.76
     - 0.46
   * - gates cloned per quarter, region buffers fixed
     - 5.65
     - 1.11
     - 0.43

The trunk cells must be fixed: the tree builder moved every region buffer to
the root of its own tree, which stretched the column nets to 0.37 pF and
their slew to 0.45 ns. An own leaf builder was also tried (recursive halving
to groups of 16 sinks), and it gave a later tree (6.06 ns) with 2,229 more
buffers, so the builder grows the levels below the regions.

Registers behind a clock gate are three quarters of all registers. They need
the trunk (about 2.1 ns derated), a region buffer, one or two builder levels
to the gate, the gate (about 0.45 ns) and one to three levels below it, so
the tree cannot reach 3.8 ns with this many gates spread over the band. Skew
is set by a few hundred registers of the ring's working copy (up to 5.65 ns)
and of the write buffer's mask rows, whose gates span most of a quarter.

Global routing
--------------

Three causes kept global routing from converging, and each fix went into the
next run:

* Dummy loads (bufinv_16) that the builder adds were counted as buffers, so
  720 leaf nets took the double-width rule.
* With met1 and met2 adjustments of 0.45 and 0.35 the router kept about 2,000
  overflow after every round. At 0.25 the usage is near 20% on every layer.
* A net under the double-width rule got up to 200 tracks of demand on one
  gcell edge, and the pin-band feeds and some builder nets were routed
  straight across the SRAMs:

.. code-block:: text

   Vertical 1 200 199 2911.8000 489.9000  ctl_clk_south_feed_2_0
   Vertical 2 200 198 1704.3000 1221.3000 ctl_clk_north_feed_1
   Horizontal 0 200 200 2007.9000 483.0000 clknet_0_u_write_buffer\/g_mask_row\[21\].row_clk

The feeds now run straight down and up the channel at the middle of each
half, and the rule is taken off for global routing and applied again before
detailed routing. Global routing then cleared in one round of 30 iterations.

.. code-block:: text

   Total          2709887        514074           18.97%             0 /  0 /  0

Timing repair on the global routes stopped with GRT-0228 in its incremental
reroute. Its only misses were scan_en paths to SCE pins (-0.42 ns), which the
flow's constraints leave free and sign-off holds by case analysis, so that
repair is left out. Antenna repair on the global routes (five rounds at a
30% margin) took the count from 1,449 to 14, and check_antennas found one net
over its ratio afterwards (net15759, a scan input).

Detailed routing
----------------

Detailed routing (8 threads, 64 rounds at most) went from 63,344 violations
after the first round to 0 after the 16th, in 67 minutes. Antenna repair
after routing then inserted diodes in four rounds, each followed by a
reroute, and ended with no violation. The trunk nets were routed under the
double-width rule, and every met3 and met4 segment of them is at double
width, but the router also used met1 and met2 for them:

.. code-block:: text

   1016 clock nets above the leaf buffers, 151576 um routed, 1016 with exceptions
   met1/met2 segments 10122 total 35589 um, over 5 um: 1658, longest 500.1 um

The trunk script had named each trunk net after its driver, and Yosys could
not read the final netlist (a wire and a cell named ``ctl_clk_band_0_0``).
The 283 nets were renamed on the routed database by
``make rename-clock-nets`` (commit 7c6a095), which changes no shape and writes
the netlist, DEF and parasitics again. The script now names them apart.

Two finish runs overlapped on this results folder by mistake. Both had the
same inputs and thread count. The final files come from one complete chain
(routed at 03:24, GDS at 03:29), but the stage records were lost, so the
steps of ``make signoff`` were run one by one on the finished database.

.. list-table:: Clock tree on the routed database (clock report, func; shift gives the same)
   :header-rows: 1

   * - Corner
     - ctl_clk insertion (ns)
     - ctl_clk skew (ns)
     - Worst clock slew (ns)
     - ring_clk insertion, skew (ns)
   * - ss_100C_1v60
     - 5.34
     - 1.15
     - 0.55 (19 pins over 0.40)
     - 3.44, 0.50
   * - tt_025C_1v80
     - 3.21
     - 0.73
     - 0.42
     - 1.96, 0.26
   * - ff_n40C_1v95
     - 2.31
     - 0.54
     - 0.36
     - 1.37, 0.18

The worst clock slews are at SRAM clock pins (``u_write_buffer/g_slice[2]``,
clk0), which the builder's macro clusters drive from far away.

.. image:: layout.png

.. image:: congestion.png

The congestion map comes from a global route of the tree's database with the
clock rule off and ten rounds (``make congestion-image``). The band's middle
and the channel mouths carry most of the demand.

Sign-off
--------

``signoff run signoff/ddrc.toml`` was run whole on the routed database (35
minutes at 8 jobs, verdict SIGNOFF FAIL), in
both modes, with the configuration of commit f61a4f0 (the crossings were
listed afterwards).

.. list-table:: Whole sign-off run, run base
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, equiv, bench, antenna, placement,
       coverage, grid, parasitics, corners, gatesim, power, macros, sdc,
       constrained, exceptions, routing, ir, rtl, mutants, lvs, drc (SRAM
       insides not checked, density not checked), goals
   * - fail, listed in signoff/pending
     - slack (setup -0.008 ns on one endpoint at ss; hold -0.196 ns at ss
       to -0.072 ns at ff on 16 to 19 paths into SRAM din0), electrical
       (data slew up to 1.40 ns at ss, 2,546 pins over 0.75 ns; SRAM dout1
       loads up to 78.6 fF), clocks (124 register clock pins over 150 ps at
       tt, worst 202.7 ps)
   * - fail, then fixed in the configuration
     - crossings: the ring's handshake synchronisers and its held payload
       had no entry. With the entries (commit 38df101) a run of the check
       alone passes 5 of 5 items.
   * - error, listed in signoff/pending
     - record: runs/signoff.csv has no row yet
   * - not applicable
     - frozen, rebuilt, levels, faults

The worst hold paths run from the write buffer's input registers to the
SRAM din0 pins, whose view is typical only:

.. code-block:: text

   fail hold/func/ss_100C_1v60: -0.1961 ns (at least 0),
     u_write_buffer/input_data_q[67]$_DFF_P_/Q to u_write_buffer/g_slice[2].u_sram/u_macro/din0[3];
     16 of 24002 endpoints miss, by 1.261 ns in all
   fail setup/func/ss_100C_1v60: -0.008109 ns (at least 0),
     rsp_ready to u_return_buffer/g_response_slice[0].u_gate/u_gate_quarter0/GATE

The data slews come from the antenna diodes added after routing and from
skipping repair on the global routes. Both slews and the SRAM output loads
are for an ECO on the routed database, with hold buffers at the SRAM inputs.

Our own scripts on the same database: the four-state simulation passes on
the final netlist (2,622 cycles through one ring load), the scan shift
passes through all nine chains, the outline, SDC and pin-order checks pass,
and every fault case fails as it must. The clock report fails at ss and tt
and the clock routing report fails, as above.

What was not done
-----------------

* No ECO was run on the routed database. Data slew, the SRAM dout1 loads,
  the one setup miss and the hold misses at the SRAM inputs are its work.
* The clock tree misses insertion delay, skew and clock slew at ss, and skew
  at tt.
* The clock routing report fails on met1 and met2 use.
* ``make signoff`` was not run end to end (see above).
