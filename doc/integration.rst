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

``make views`` writes the hand-off into ``build/views/<FLOW_VARIANT>/``
(run ``base`` by default). It reads the routed results of that run and a
sign-off run on the same database, and runs no flow stage itself, so
``make finish`` and ``make signoff-run`` come first. A view is written again
only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``ddrc.gds``
     - the flow's GDS, top cell ``ddrc`` with the eight SRAM layouts merged,
       in the kit's layer map. The DEF reader also writes the placement
       blockages on layer 14/0, which is no mask layer, so the view leaves
       them out.
   * - ``ddrc.lef``
     - abstract with the outline, the 754 signal pins on met2 (south and
       north) and met3 (west) with the antenna areas of the cell pins on
       each net, obstructions over the whole outline from li1 to met4, and
       the met5 straps as ``VDD`` (46) and ``VSS`` (47) pins from the west
       edge to the east edge. Nothing else is on met5.
   * - ``ddrc.v``, ``ddrc_pg.v``
     - final netlist without and with supply pins. Taps and fill are left
       out. The antenna diodes stay, because the parasitics name their pins.
   * - ``ddrc_<corner>.spef``
     - sign-off's own extraction (OpenRCX) at ss_100C_1v60 with max RC,
       tt_025C_1v80 with nominal RC and ff_n40C_1v95 with min RC
   * - ``ddrc_<corner>_max.lib``, ``ddrc_<corner>_min.lib``
     - timing model of the functional mode for late and early paths, with
       the aging and OCV derates. The top reads the pair with
       ``read_liberty -max`` and ``read_liberty -min``.
   * - ``ddrc_func.sdc``, ``ddrc_shift.sdc``
     - constraints by mode that stand alone
   * - ``ddrc_dfi_pins.csv``
     - the DFI pins in PHY order (pin, edge, order, offset from the west
       edge in um)

The SDC is made by evaluating ``flow/sdc/ddrc_<mode>.sdc``, so it holds
plain commands with the budgets as numbers, and each exception keeps its
reason. The budgets count from one named register clock pin
(``-reference_pin``), the one nearest the mean register arrival at all
three corners (within 1.5 ps for ctl_clk and 4 ps for ring_clk on run base).

``write_timing_model`` leaves the derates off the clock network and gives
one clock-to-output table for early and late paths (0.42 ns short of the
late and 0.38 ns over the early arrival of ``dfi_address_p0[0]`` at ss). We
therefore write the model without derates and then set each arc from the
block's own derated timing: setup and hold from the slack at each input,
clock-to-output from the late arrival (max file) and the early arrival (min
file) at the specified 20 fF, with the load slope scaled by the cell
derate, and the clock tree path from the earliest and latest register. No
port driver is counted in the model. The reset pins keep their underated
arcs, because their 12.5 ns bound without clock latency cannot be carried
by a model, so the chip must bound its reset nets itself.

``make views-check`` runs four checks, and ``make views-check-fault`` feeds
each of them a bad input that it must fail.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Check
     - What it compares, and its fault
     - Run base
   * - ``views-lef-check``
     - OpenROAD reads the LEF. Every port has a pin on its planned edge and
       layer, the south pins run in PHY order, the CSV table agrees, the
       straps reach both ends and met1 to met4 are obstructed. Fault: the
       first two PHY pins swapped and ``wd_valid`` on the south edge.
     - pass
   * - ``views-timing-check``
     - netlist, SPEF and SDC read into a fresh OpenSTA session for each
       mode at ss and ff, against sign-off's worst setup and hold slack
       within 5 ps, because the fixed reference register sits up to 4 ps
       off a corner's mean. Fault: no aging in the late cell derate.
     - pass, func setup at ss -0.0099 ns against -0.0081 ns, the other
       seven equal
   * - ``views-model-check``
     - the model pair read through a wrapper against the block's own slack
       at every data port by edge, within 2 ps at 20 fF and 20 ps at 80 fF.
       Fault: the late model read for early paths too.
     - pass, under 0.1 ps at 20 fF, 13 ps at 80 fF (``rsp_valid``, ss)
   * - ``views-gds-check``
     - one top cell with the LEF's outline, four instances of each SRAM
       holding layout, no empty cell, only the kit's layers, wiring and cuts
       on every layer. Fault: one SRAM cell emptied.
     - pass

The views are not committed.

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
