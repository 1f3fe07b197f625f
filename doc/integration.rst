================================
Greenling-DDRC integration notes
================================

The block is one flat hard macro, ``ddrc``, placed between the DDR PHY to the
south and the core cluster's fabric to the north. Its outline follows from
the synthesized size at ``QUEUE_DEPTH`` 2: a core of 4,441 by 1,270 um in a
die of 4,462 by 1,292 um. These notes cover what the
chip's top level needs from it. The ports and their timing are given in
*Greenling-DDRC interface*.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - the routed block, with the SRAM macros referenced from the PDK
   * - LEF
     - abstract with the signal pins, the power pins and the obstructions
   * - Liberty
     - timing model of the block at the sign-off corners
   * - netlist
     - Verilog of the routed block, scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints per mode (func and shift), with the 4% aging derate, the
       uncertainties and the transition limits
   * - pin order
     - the DFI pin order on the south edge, as a CSV table

The views are built by the Makefile from a clean checkout and are not
committed.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Func
     - Shift
     - Notes
   * - ctl_clk
     - ``ctl_clk``, west end, centre-band height
     - 12.5 ns
     - 50 ns
     - insertion delay 5.34 ns at ss on the first routed run (tt 3.21 ns, ff 2.31 ns), against a limit of 3.8 ns (open)
   * - ring_clk
     - ``ring_clk``, west end
     - 100 ns
     - 50 ns
     - asynchronous to ctl_clk, small tree of its own

The DFI and fabric ports are timed against ctl_clk at the block's clock pin.
The chip balances its own clock to the PHY and the fabric with the block's
insertion delay, which the Liberty model carries. ring_clk needs no relation
to any other clock. In shift, ``scan_en`` and ``scan_mode`` are 1 and both
clocks come from their own pins.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Func
     - Shift
   * - ``dfi_*``
     - south
     - 4.4 ns of 12.5 ns outside the block
     - 20 ns (40% of 50 ns)
   * - ``req_*``, ``wd_*``, ``rsp_*``
     - north
     - 5.6 ns of 12.5 ns outside the block
     - 20 ns
   * - ``ring_*``
     - west
     - 50 ns of 100 ns outside the block
     - 20 ns
   * - clock, reset and scan
     - west
     - 40% of the period
     - 20 ns

Every DFI and fabric port has a flop next to its pin, so the rest of each
period is the block's own. The ports are specified with a buf_4 driver and a
20 fF load. ``ctl_rst_n`` and ``ring_rst_n`` are asynchronous, and their
minimum lengths are given in *Greenling-DDRC specification*, section Resets.

Pins
====

There are 754 signal pins. The DFI pins (398) are on the south edge in the
PHY's order. The request, write data and response pins (327) are on the north
edge, with the request pins at mid-length. The ring, scan, clock and reset
pins (29) are on the west end. The order of the DFI pins is given in
*Greenling-DDRC interface*, section PHY-edge pin order. The chip's PHY
connection must keep that order, because each column of the block carries
one DFI phase straight to its own pins.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The SRAM supply pins (``vccd1`` and
``vssd1``) are connected to them inside the block.

The block has met1 rails, met4 straps between the macros and met5 straps
across its whole length (1.6 um wide at a pitch of 27.2 um for each net). The met5 straps are the power pins of the abstract.
They are fed at the west and east ends, where the chip's met5 straps continue,
and the block's IR analysis puts its sources there. Signals use met1 to
met4.

The block's static drop is estimated at about 10 mV per rail against a limit
of 3% (54 mV at 1.80 V), with each SRAM counted at 5 mW. The chip grid's drop
up to the block's feed points adds to this, so the chip must keep its own
share within the rest of the 3%. Feeding one end only would raise the block's
drop to about 34 mV.

Estimates
=========

The SRAM Liberty is typical only. These figures rest on it and are estimates:

* timing of every path into or out of the SRAM macros, which carries a 10%
  derate, including the half-cycle return read (dout1 0.34 to 0.53 ns after
  the falling edge) and the four-edge path from the DFI pins to the return
  SRAM write,
* transitions at the SRAM address pins. The Liberty limits them to 0.04 ns,
  and drivers are placed next to the pins to meet it. The flow's working copy
  of that Liberty leaves the limit out so that repair at the slow corner can
  finish, so repair does not enforce it,
* the SRAM power of 5 mW per macro used for IR drop.

The standard-cell power used in the IR estimate is an estimate until the
testbench's workload run gives the activity.
