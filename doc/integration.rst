================================
Greenling-DDRC integration notes
================================

The block is one flat hard macro, ``ddrc``, placed between the DDR PHY to the
south and the core cluster's fabric to the north. Its outline follows from
the synthesized size at ``QUEUE_DEPTH`` 2: a core of 4,441 by 1,270 um in a
die of 4,462 by 1,292 um. Its ports, handshakes and ring registers are
given in *Greenling-DDRC interface*, and the rules behind them in
*Greenling-DDRC specification*. The figures below are those of run
final_eco, the closing run (the ECO stage of 7239d8a on the routed
database of run final, RTL of 941a50c), where it gives them, and of runs
closing and base, the earlier full passes, elsewhere.

Hand-off views
==============

``make views`` writes the hand-off into ``build/views/<FLOW_VARIANT>/``
(run ``base`` by default). It reads the routed results of that run and the
sign-off command's own extraction of the same database, which
``make signoff-extract`` makes in ``build/signoff/extract-<FLOW_VARIANT>/``
whenever the database has changed. It runs no flow stage itself, so
``make finish`` comes first. A view is written again only when the content
of its inputs changes.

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
port driver is counted in the model. The reset pins keep their arcs
without derates, because their 12.5 ns bound without clock latency cannot be carried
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
       mode at ss and ff, against the worst setup and hold slack of the
       command's slack check, run alone on the same database into
       ``build/signoff/slack-<FLOW_VARIANT>/``, within 5 ps, because the
       fixed reference register sits up to 4 ps off a corner's mean.
       Fault: no aging in the late cell derate.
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

The LEF, the Liberty models, the SDC files and the pin table are also
committed in ``handoff/``. The sign-off run compares each of them with the
view just built (its ``rebuilt`` check, Liberty figures within 1% or
0.5 ps), so ``make signoff`` builds and checks the views before it runs the
command. Each of these files begins with one comment line, written by the
script that made it, which names that script. The GDS, the netlists and the
SPEF are build results and are not committed.

The files in ``handoff/`` were built from run final_eco, the database of release 1.0.

Clocks
======

Both clocks enter on met3 pins at the west end, at the height of the centre
band (``ctl_clk`` 652.46 um and ``ring_clk`` 657.90 um above the south die
edge in run base). From there the ctl_clk trunk crosses about 2.3 mm of
double-width met3 and met4 to mid-length before it branches. The chip's
clocks must therefore reach the block at its west end.

.. list-table::
   :header-rows: 1

   * - Clock
     - Func
     - Shift
     - Relation
   * - ``ctl_clk``
     - 12.5 ns (80 MHz)
     - 50 ns
     - the clock of every DFI, fabric and scan port but chain 8
   * - ``ring_clk``
     - 100 ns (10 MHz)
     - 50 ns
     - asynchronous to ctl_clk, clocks the ring ports and chain 8

The port budgets below count from a register clock pin inside the block, so
the chip balances the clock of its PHY-side and fabric-side registers
against the block's insertion delay at each corner. The Liberty pair
carries the same delay as its clock tree path. The figures include the
derates of the constraints (5% OCV and the 4% late aging derate).

.. list-table:: Clock tree on the routed database, run final_eco (func; our clock report with the flow's extraction)
   :header-rows: 1

   * - Corner
     - ctl_clk insertion (ns)
     - ctl_clk skew (ns)
     - ring_clk insertion (ns)
     - ring_clk skew (ns)
   * - ss_100C_1v60
     - 3.510
     - 0.402
     - 3.026
     - 0.505
   * - tt_025C_1v80
     - 2.118
     - 0.234
     - 1.758
     - 0.271
   * - ff_n40C_1v95
     - 1.534
     - 0.168
     - 1.243
     - 0.220

The limits are 3.8 ns of insertion delay and 0.7 ns of skew
at ss. The block's clock figures assume a buf_4 driver at each clock pin,
as for every input.

Three further rules apply to the clocks:

* Two ring_clk periods must be longer than three ctl_clk periods, because
  the ring's transfer takes a whole load or none only then. In func ring_clk
  runs at 10 MHz or slower, which meets it (100 ns against 12.5 ns at
  10 MHz). Ring loads are therefore made in func only.
* Both clocks must run while their resets are asserted, because the minimum
  lengths below count clock cycles.
* ring_clk must also run after a ctl reset, because the ctl side takes its
  reload from the ring side. Without it ``req_ready`` and ``wd_ready`` stay
  low. Otherwise ring_clk may stop while no transfer is in progress.

Resets
======

``ctl_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Assertion
reaches the registers directly, and release passes two synchroniser flops
of the domain's own clock, so the chip may release a reset at any point of
its clock. The constraints bound each reset net to 12.5 ns from the pin to
the registers without clock latency and have no hold check on it. The
Liberty model cannot carry that bound, so the chip bounds its own reset
nets up to the pins.

.. list-table:: Minimum reset lengths (*Greenling-DDRC specification*, section Resets)
   :header-rows: 1
   :widths: 20 26 54

   * - Reset
     - Minimum low time
     - Set by
   * - ``ctl_rst_n``
     - 8 ctl_clk cycles (100 ns)
     - SRAM input registers without reset, which need two edges with their
       chip selects inactive, the two release stages, and every read burst
       enabled before the reset, which returns while it is asserted, since
       ``tphy_rdlat`` is at most 8
   * - ``ring_rst_n``
     - 4 ring_clk cycles (400 ns)
     - the ring side's synchronisers without reset, flushed by the two
       release stages

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone shows at the ports as follows.

.. list-table:: One reset alone, at the ports
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Ports
   * - ``ctl_rst_n``
     - ``req_ready``, ``wd_ready`` and ``rsp_valid`` are low and the response
       fields are 0. DFI holds the DRAM in reset (``dfi_reset_n`` 0, CKE 0,
       ``dfi_cs_n`` 11, RAS#, CAS# and WE# 1, ODT and every enable 0,
       ``dfi_init_start`` 0). Queued requests, buffered write data and
       undelivered responses are lost, and no response comes for a read
       accepted before the reset. After release the ctl side reloads the
       ring's shadow, which is the last value written through the ring.
       ``req_ready`` and ``wd_ready`` stay low until that load is applied,
       about 4 ring_clk and 5 ctl_clk cycles later. If it carries
       ``enable`` 1, initialisation runs again and ``req_ready`` rises when
       it ends. The ring ports are not affected.
   * - ``ring_rst_n``
     - ``ring_out`` is 0, and the chain and the shadow hold the defaults.
       The status reads as 0 until the next capture. The ring ignores its
       controls at the first two ring_clk edges after release and acts from
       the third. Traffic and the working copy are untouched, and a transfer
       in progress leaves the controller with its previous working copy or
       the whole load.

With both resets, released in either order, the controller ends with the
defaults and ``enable`` 0.

Note that a lone ring reset leaves the defaults in the shadow, with
``enable`` 0, so a later lone ctl reset would stop the controller. We
therefore write the ring again after every ring reset.

The write buffer pairs the n-th complete data line with the n-th write
request, and both counts restart at a ctl reset. The fabric's port logic for
the request and write data channels must therefore be reset with
``ctl_rst_n``. After a lone ctl reset it drops every write whose request and
whole data line were not both transferred, and restarts both channels at a
line boundary, so the first beat after the reset is the first beat of a line
(*Greenling-DDRC interface*, section Write data channel). Otherwise every
later line pairs with the wrong request.

Register ring
=============

The controller's timing parameters, mode register values and slot table are
written through the 280-bit ring on ring_clk. Its bits and fields are given
in *Greenling-DDRC interface*, sections Register ring and Register map. A
load is made as follows:

#. Shift 280 bits in with ``ring_shift`` high, starting with chain bit 0
   (the status bits, whose values are ignored) and ending with bit 279.
#. Pulse ``ring_update`` for one ring_clk cycle. The shadow takes the
   writable part of the chain, and a transfer to the ctl side starts. An
   update during a transfer is kept, and the latest shadow follows once the
   handshake is idle. At most one ring control may be high at an edge.
#. The controller marks the load pending and drops every ``req_ready`` bit.
   Writes already accepted still take their data, queued work is served,
   and no new bundle starts.
#. Once nothing is in flight, the load is applied, a new frame starts after
   one settle cycle, and ``req_ready`` returns if ``enable`` and
   initialisation allow it. While running, the wait after the queues drain
   is bounded as given in *Greenling-DDRC specification*, section Register
   ring loads.

Note that a pending load waits for the data of every accepted write, so a
requester that never sends it holds the load back. A rise of ``enable``
starts the DRAM initialisation. While ``enable`` is 0 the DRAM is held in
reset with CKE low, so clearing it loses the DRAM contents.

The mode fields (``cl``, ``cwl``, ``al``, ``twr``, ``trddata_en``,
``tphy_wrlat``, ``rd_align0``, ``rd_align1`` and ``mr0`` to ``mr3``) change
only while the working ``enable`` is 0 before the load. A change of mode
fields therefore takes two loads, the first with ``enable`` 0 and the second
with the new values and ``enable`` 1, which runs initialisation again. A load
that repeats the current mode values while enabled is accepted.

.. list-table:: Loads that keep old values
   :header-rows: 1
   :widths: 40 60

   * - Load
     - Outcome
   * - a mode field changed while enabled
     - old mode fields kept
   * - slot table refused (*Greenling-DDRC specification*, section Slot
       table)
     - old table and ``frame_cycles`` kept
   * - ``zqcs_refreshes`` 0
     - old value kept

In each case the other fields are applied and the sticky ``load_error`` bit
is set. The shadow then differs from the working copy until the next
accepted load.

To read, pulse ``ring_capture``. ``ring_out`` then shows chain bit 0, and
each shift shows the next bit, so the status (bits 7 to 0, with
``init_done``, ``overlap_error``, ``load_error`` and ``wd_error`` in bits 0
to 3) comes out first. A capture returns the shadow, not the working copy,
and a status about three ring_clk cycles old. A read and a write can share
one pass of 280 shifts. The sticky bits clear when a load with
``clear_status`` 1 is applied.

ZQ calibration
--------------

Each rank gets a ZQCS after ``zqcs_refreshes`` of its own REF commands. Its
reset value of 32,768 gives one every 128 ms per rank at the default
``trefi_cycles`` of 312 (tREFI 3.9 us), and the 16-bit field reaches about
256 ms. ``tzqcs_cycles`` (reset 16, which is 64 tCK) sets the quiet window
after each ZQCS, in which neither rank gets a command or data. Bundles are
left empty from the REF before a ZQCS to the end of its window, and reads
delayed there fall outside the 64-cycle latency bound. The chip's software
sets the interval from the DRAM's temperature and voltage drift.

Port budgets
============

Every DFI and fabric port has a flop next to its pin, so the rest of each
period is the block's own (*Greenling-DDRC specification*, section Port
budgets). The delays count from the block's reference register clock pin,
and the minimum external delay is 0 ns on every clocked port. The ports are
specified with a buf_4 driver and a 20 fF load.

.. list-table:: External delay by interface and mode
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Func
     - Shift
   * - ``dfi_*``
     - ctl_clk
     - 4.4 ns of 12.5 ns
     - 20 ns of 50 ns
   * - ``req_*``, ``wd_*``, ``rsp_*``
     - ctl_clk
     - 5.6 ns of 12.5 ns
     - 20 ns of 50 ns
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``ring_out``
     - ring_clk
     - 50 ns of 100 ns
     - 20 ns of 50 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ctl_clk
     - 5.0 ns of 12.5 ns
     - 20 ns of 50 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ring_clk
     - 40 ns of 100 ns
     - 20 ns of 50 ns
   * - ``ctl_rst_n``, ``ring_rst_n``
     - none
     - 12.5 ns from the pin, no hold check
     - as in func

The hand-off func constraints hold ``scan_en`` and ``scan_mode`` at 0, so
their 5.0 ns is used only by the flow, which leaves them free.

Pins
====

There are 754 signal pins. The DFI pins (398) are on the south edge in the
PHY's order, and the request, write data and response pins (327) are on the
north edge. Both edges use met2 at a pitch of 2.76 um. The north pins of
each byte lane (``wd_data``, ``wd_strb`` and ``rsp_data``) sit above their
column, and the request pins and channel controls at mid-length.

The DFI order is kept in ``flow/ddrc_dfi_order.csv``, written by the flow's
pin-order script, and the floorplan places the south pins from it. Each
phase group (71 pins) is centred under the return slice of its own column,
and the command pins of all four phases at mid-length. *Greenling-DDRC
interface*, section PHY-edge pin order, shows the same file as its table.
``make views`` writes ``ddrc_dfi_pins.csv`` from the pins of the abstract,
with each pin's offset from the west edge in um, and ``views-lef-check`` compares it with
the order. Its first line is a comment (``#``) that names the script which
wrote it, so a reader of the table must skip lines that begin with ``#``,
as ``views-lef-check`` does. The chip's PHY connection must keep that
order, because each column of the block carries one DFI phase straight to
its own pins.

The 29 west pins are on met3, in groups at a pitch of 5.44 um.

.. list-table:: West pins, centres above the south die edge, run base
   :header-rows: 1

   * - Pins, south to north
     - Height (um)
   * - ``scan_in[0]``, ``scan_out[0]``
     - 87.38, 92.82
   * - ``scan_in[1]``, ``scan_out[1]``
     - 246.50, 251.94
   * - ``scan_in[2]``, ``scan_out[2]``
     - 404.94, 410.38
   * - ``scan_in[3]``, ``scan_out[3]``
     - 564.06, 569.50
   * - ``scan_in[8]``, ``scan_out[8]``, ``scan_en``, ``scan_mode``,
       ``ctl_rst_n``
     - 625.26 to 647.02
   * - ``ctl_clk``, ``ring_clk``
     - 652.46, 657.90
   * - ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_capture``,
       ``ring_update``, ``ring_out``
     - 663.34 to 690.54
   * - ``scan_in[4]``, ``scan_out[4]``
     - 722.50, 727.94
   * - ``scan_in[5]``, ``scan_out[5]``
     - 881.62, 887.06
   * - ``scan_in[6]``, ``scan_out[6]``
     - 1,040.06, 1,045.50
   * - ``scan_in[7]``, ``scan_out[7]``
     - 1,199.18, 1,204.62

Power
=====

The supply nets are ``VDD`` and ``VSS``. The SRAM supply pins (``vccd1`` and
``vssd1``) are connected to them inside the block. The block has met1 rails,
met4 straps between the macros and met5 straps across its whole length,
1.6 um wide at a pitch of 27.2 um for each net. Signals use met1 to met4.

The met5 straps are the power pins of the abstract, 46 for ``VDD`` (38.08 to
1,262.08 um above the south die edge) and 47 for ``VSS`` (24.48 to
1,275.68 um). Every strap is fed at both ends, at 1.00 um and 4,460.54 um
from the west edge, where the chip's met5 straps continue. The block's IR
analysis puts its sources at those points. Fed from one end only,
the met5 share of the drop would be four times larger (I R / 2 against
I R / 8), so both ends must be connected.

The limit of 3% static IR drop per rail (54 mV at 1.80 V) covers the chip
grid and the block together, because their drops add.

.. list-table:: Static IR drop, share of the 3% per rail
   :header-rows: 1

   * - Level
     - Drop
     - Source
   * - block, 148.8 mW on the workload
     - 0.72% (12.95 mV)
     - sign-off IR analysis, run final_eco
   * - chip grid up to the block's feed points
     - the rest of the 3%, 2.28% (41.0 mV) against run final_eco
     - chip

The block's figure counts each SRAM at the power of its typical Liberty,
which is an estimate.

Scan
====

The block has nine scan chains, eight on ctl_clk and one on ring_clk, so no
chain crosses clocks. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``,
and every flop of the block is in a chain. The stitch step sorts the ctl_clk
flops by height, gives each of chains 0 to 7 an equal share in a band from
south to north, and puts every ring_clk flop in chain 8.

.. list-table:: Chains, run final
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ctl_clk
     - 1,373
   * - 7
     - ctl_clk
     - 1,374
   * - 8
     - ring_clk
     - 841

The stitch step prints each chain's length in the placement log. At the
shift clock of 50 ns the longest chain takes 68.7 us to load.

.. list-table:: Scan controls by mode
   :header-rows: 1
   :widths: 12 12 12 26 38

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Resets
     - Clocks
   * - func
     - 0
     - 0
     - in use
     - ctl_clk 12.5 ns, ring_clk 100 ns
   * - shift
     - 1
     - 1
     - both held high
     - both 50 ns from their own pins

``scan_en`` selects the scan input of every flop and is the test enable of
every clock gate. ``scan_mode`` bypasses the reset synchronisers, so in scan
test the reset pins reach the registers directly. In func ``scan_in`` is
not used and ``scan_out`` follows the last flop of its chain. Capture is not
a timed mode, since the constraints cover func and shift only.

Note that the DFI output registers are in the chains too, so every DFI
output toggles during shift, ``dfi_reset_n`` and CKE included. The chip must
keep the PHY from passing them to the DRAM while ``scan_mode`` is 1.

Estimates
=========

The SRAM Liberty is typical only. These figures rest on it and are estimates:

* timing of every path into or out of the SRAM macros, which carries a 10%
  derate each way with the aging on the late side (early 0.90, late 1.144),
  including the half-cycle return read (dout1 0.34 to 0.53 ns after the
  falling edge in the typical Liberty) and the four-edge path from the DFI
  pins to the return SRAM write,
* transitions at the SRAM address pins. The Liberty limits them to 0.04 ns,
  which no sky130hd driver meets at ss, so sign-off holds them to the
  0.75 ns of the constraints and drivers are placed next to the pins,
* the SRAM power, taken from their typical Liberty (70.1 mW for the eight
  macros in run final_eco), used for power and IR drop.

The standard-cell power in the IR figure of run final_eco comes from the
testbench's workload run.

Known weaknesses
================

These open items reach the pins or the chip's own analysis:

* Both clock trees of run final_eco meet their limits in both modes at
  every corner (ctl_clk 3.510 ns of insertion delay, 0.402 ns of skew and
  0.369 ns of slew at ss; ring_clk 3.026 ns, 0.505 ns and 0.379 ns). Their
  routes keep met1 and met2 pieces longer than the pin stub on 487 of 857
  nets above the leaf buffers, which our clock routing report fails.
* A chip that times the block flat from the netlist and SPEF reads the
  kit's typical-only SRAM Liberty. The hand-off SDC applies the SRAM derates
  above, and the figures through the macros stay estimates.
* ``rsp_ready`` ends at flops next to its pin, and the response outputs
  come straight from the output stage's flops. Setup passes at every corner
  in run final_eco (+0.495 ns at ss) and hold too (+0.035 ns at ff). Its
  output pins pass the slew limit, since the ECO put a buffer at each of
  the 104 output pins that were driven from over 100 um away.
* Every slot table that the load judge accepts runs without a head delay at
  the timing it was judged with. A refused table's load still applies its
  timing fields, and the kept table is not judged again at the new timing,
  so it can reach the run-time overlap check, which then delays and skips
  heads and sets ``overlap_error``. No bench run covers the delay. Timing
  settings outside the allowed table (*Greenling-DDRC specification*,
  section Allowed timing settings) are not tested.
* The kit's SRAM simulation models print every access, because the
  wrappers cannot set their ``VERBOSE`` parameter. A chip simulation with
  the netlist gets the same output.
