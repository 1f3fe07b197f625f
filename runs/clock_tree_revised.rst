Revised clock tree
==================

The first full pass reached 5.34 ns of ctl_clk insertion delay and 1.15 ns
of skew at ss. We rebuilt the tree as the revised clock plan asks: a trunk of
clkinv_16 to the column nets, a fixed stage from the column net to each
group, a middle stage at the group (the gate, a level buffer, or the stage in
front of an SRAM clock pin) and a leaf, the same on every branch, with delay
cells for the balance. The RTL changes after freeze (enable flops for small
and spread groups) left 16 ctl_clk gates and the three ring_clk gates.

Each attempt was judged on the placement estimate with our clock report at
ss (flow/checks/clock_report.tcl, platform wire values) and with the
longest clock path read stage by stage. The first attempts ran on the
placement of run base with the removed gates' registers moved to the clock
port, the later ones on the placement of run closing.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - What the report showed
   * - four trunk stages, parallel clkinv_16 on one net
     - 3.68
     - 0.34
     - 0.97 ns at the column inverters' inputs. OpenSTA gives the loads of
       a net with four drivers the slew of one driver (0.24 ns at the
       drivers), so no net may have parallel drivers
   * - four stages, one net per driver
     - 3.70
     - 0.35
     - 0.61 to 0.65 ns at the pin pair's outputs and the middle inputs,
       because each pin inverter now drives its own 2.3 mm to mid-length
   * - six stages with a repeater pair half way, clkbuf_16 group stage
     - 3.83
     - 0.34
     - trunk slews within 0.40 ns; 22 pin-band group inputs at up to 0.44 ns
   * - three or four inverters for each pin band
     - 3.95 to 4.02
     - 0.35
     - the half stage gets slower for every branch
   * - six inverters at each half of the H
     - 4.22
     - 0.42
     - 0.66 ns at the half inputs, since each middle inverter drives three
   * - pin bands fed from both channels of the column
     - 3.94
     - 0.40
     - 0.61 ns at the column inputs, the half nets reaching the far channels
   * - five trunk stages and an inverting group stage (clkinv_4), no
       repeater
     - 3.73
     - 0.34
     - kept; 23 pin-band group inputs at up to 0.45 ns

ring_clk first had an entry buffer and region buffers with the tree builder
below the gates. Its registers sit along the centre band from 900 to
2,800 um, so the builder's trees below the three gates gave 0.86 ns of skew
and 0.60 ns of slew. A fence for the ring in the west end made global
placement diverge (GPL-0307). With the same branches as ctl_clk and its own
trunk it reached 3.30 ns and 0.32 ns, with one group input at 0.62 ns.

The flow's tree builder is not run. Given one of our leaf nets so that it
had something to build, it added a root buffer and a level below it, and a
builder buffer next to a kept leaf once stopped the timer (an assertion in
its multi-driver delay calculation).

Lines from the report of the kept tree (run closing, placement estimate):

::

  func   ss_100C_1v60  ctl_clk  sinks 11002  buffers 1803  gates  48  insertion 3.727 ns  skew 0.344 ns  slew 0.453 ns (ctl_clk_group_2_south_114/A)
         ctl_clk  ungated  10474 sinks, latest arrival from 3.384 to 3.727 ns
         ctl_clk  gated      512 sinks, latest arrival from 3.438 to 3.700 ns
         ctl_clk  sram        16 sinks, latest arrival from 3.474 to 3.722 ns
  func   ss_100C_1v60  ring_clk sinks   841  buffers  406  gates 129  insertion 3.296 ns  skew 0.316 ns  slew 0.624 ns (ring_clk_group_0_band_18/A)

The same tree read with the double-width wire values that the tree step
uses gives 4.04 ns, because the extra capacitance of the wider trunk costs
more than its lower resistance saves. The routed figures are in the record
of run closing.
