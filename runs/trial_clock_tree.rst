Trial clock tree and global route
=================================

Run trial took a copy of the placed database of run base at depth 4 (commit
3f5ea1c, before the write-buffer fix) through the designed clock tree and
into global routing, to develop the clock and routing stages. It decided the
next clock work, and it failed.

The trunk is built by ``flow/scripts/clock_trunk.tcl``: clkbuf_16 repeaters
every 1,100 um on a feeder from the west end, and an H on the centre band to
one tap per column. The tree builder grows the leaves below the taps and
below 216 clock gates, at 16 sinks to a clkbuf_8 leaf. The other 471 small
gates are moved to the middle of their registers and upsized instead.
Parasitics are estimated from placement.

.. list-table:: ctl_clk after the tree (func and shift give the same figures)
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Worst clock slew (ns)
   * - ss_100C_1v60
     - 6.96
     - 2.73
     - 1.10 (261 pins over 0.40)
   * - tt_025C_1v80
     - 4.08
     - 1.58
     - 0.76
   * - ff_n40C_1v95
     - 2.85
     - 1.09
     - 0.60

Against the limits of 3.8 ns insertion delay, 0.7 ns skew and 0.40 ns clock
slew every figure misses. The trunk alone reaches the taps at 2.9 to 3.0 ns
at ss, six clkbuf_16 stages of about 0.5 ns each with the aging derate, and
the builder adds four to six levels below each tap. The builder does not
balance the gated branches it is given, which sets the skew. The worst slews
are on long builder wires to the SRAM clock pins of column 0.

Global routing was stopped after 56 minutes. Overflow stayed at about 13,100
to 13,900 over 8,400 to 9,800 gcells through three rounds of 30 iterations,
and the router dropped the double-width rule on 96 clock nets (GRT-0273).
Most overflowing gcells have no capacity left, some over the SRAM rows.
Detailed routing was not started, so there is no DRC count, antenna result
or GDS.

What follows for the next run:

* More taps (a tap for each column half, south and north) to cut the
  builder-grown levels, and a faster trunk, or the plan's insertion budget
  revisited in the specification.
* The gated branches balanced, or every gated net listed again.
* The congestion over and between the SRAM rows read from the congestion
  map before the next global route, and fewer double-width nets.
* The run repeated on the current RTL (depth 2, write-buffer fix).
