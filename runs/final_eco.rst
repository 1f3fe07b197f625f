Run final_eco
=============

Run final_eco is the closing run of the block: the ECO stage on run
final's routed database. It was built by ``make signoff FLOW_VARIANT=final
JOBS=12 ECO_SIGNOFF=build/signoff-record`` in the fresh clone that had
built run final, at 7239d8a. The flow stages of 7239d8a hash equal to
those of run final (synthesis to placement at 941a50c, clock tree to GDS
at 69b0d7b, 8 threads), so their results were kept, each checked against
the content of its inputs, and the ECO stage and every step after it ran
at 12 threads. ``ECO_SIGNOFF`` names run final's recorded sign-off run,
whose report lists the hash of that very database, so the ECO read
sign-off's parasitics of it. This is the ECO stage's second version; the
first (9194abf) is described at the end.

The second ECO
--------------

The first ECO repaired on run final's routes and then routed every net
again, globally and in detail. The new global route sent four long nets
over 1.1 mm of met1 and met2 around the SRAMs, nets that had passed in
run final, and its antenna rounds hung up to 21 diodes on each. One of them, as sign-off extracted it:

::

  net19445  driver load_slew19449 (buf_12) at 1823, 65 um, one load u_ring/cfg_loaded[26] (SCD) at 1808, 696 um
            1,120 um routed (met1 and met2 most of it), 3,243 ohm, 0.321 pF of wire, 21 diodes
            slew at the far end 1.164 ns at ss against 0.75 ns

The slew of such a wire grows with the square of its routed length,
which the placement estimate that the repairs work on does not know. The second ECO keeps the plan that run
final was judged on. Only the 222 changed nets get new guides from an
incremental global route, and every other net keeps the guides of run
final's own global route. The detailed route is then whole, from those
guides, as in the flow's routing stage. The incremental route writes no
guide for a new net whose pins all lie in one gcell. That had left two
hold buffer nets open in a test copy (ecotest3, below). Such nets now get
the guides that the whole route gives a local net, li1 and met1 over the
gcells of their pins (FLW-0977). The stage stops on any net with pins and
no guide (FLW-0976). That stop was seen to fail on run final's database
with the guides of one net removed (``1 nets have no guides: _03_``), and
it passes on the same database as it is. After fill, the routed result is
extracted with the platform's rules and its slew judged 20% inside the
limit, as a line in the log before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Run final_eco, second ECO
   * - input
     - 23 slew misses over 0.75 ns, 1 SRAM dout1 load over its limit,
       functional setup +0.479 ns, hold +0.005 ns (sign-off's parasitics)
   * - repairs
     - a buf_4 at one SRAM dout1 pin, buffers at the loads of 2 nets with
       slew misses on their extracted wires, at 104 output pins driven
       from over 100 um away, and 3 hold buffers (110 cells)
   * - legalisation
     - 222 nets changed, every unchanged cell locked
   * - global route
     - incremental, the 222 changed nets only (15 s); 2 new local nets
       given guides by FLW-0977
   * - detailed route
     - whole, 0 violations (31 minutes, 12 threads)
   * - antennas
     - three rounds (126, 5 and 0 violations; 158 and 6 diodes), each
       followed by detailed routing with 0 violations (21 minutes)
   * - judged on its own wires
     - platform extraction: 2 pins over 0.60 ns and none over 0.75 ns,
       functional setup +0.667 ns, hold +0.024 ns
   * - the whole stage
     - 56 minutes, then supplies of the new cells (FLW-0993), reports and
       GDS

Sign-off
--------

The sign-off run inside ``make signoff`` (``-D variant=final_eco -j 12
--record``, 28 minutes) passed every check but one item, and that item
was the pending row itself:

::

  FAIL  electrical   19 of 20 items passed, 286 s
          fail pending/*: nothing fails under the pending row ddrc:electrical:*: remove the row
  SIGNOFF FAIL ddrc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The row was removed (9c3d94c), and the recorded run on that commit
(``signoff run signoff/ddrc.toml -D variant=final_eco -j 8 --record``)
gave:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS ddrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote runs/signoff.csv (29 minutes).

.. list-table:: By class, against run final and the first ECO
   :header-rows: 1

   * - Check
     - Run final
     - First ECO (9194abf)
     - Run final_eco
   * - data slew over 0.75 ns at ss
     - 23 pins, worst 0.836 ns
     - 75 pins, worst 1.164 ns
     - 0 pins; worst 0.639 ns at an SRAM addr1 pin, every other pin lower
   * - SRAM dout1 load over the Liberty limit
     - 1 pin, 28.97 fF against 27.56 fF
     - 0 pins
     - 0 pins, worst 8.92 fF
   * - setup at ss (func, shift)
     - +0.479 ns, +3.963 ns
     - +0.409 ns, +3.977 ns
     - +0.495 ns, +3.971 ns
   * - hold, worst corner
     - +0.005 ns (ff)
     - +0.046 ns (ff)
     - +0.035 ns (ff); +0.089 ns tt, +0.233 ns ss
   * - clocks, antenna, routing, DRC, LVS, equivalence, gate-level
       simulation
     - pass
     - pass
     - pass
   * - power, static IR drop
     - 148.7 mW, 0.72%
     - 148.8 mW, 0.72%
     - 148.8 mW, 0.72% (12.95 mV)
   * - placed cells (taps and fill not counted)
     - 66,957
     - 67,408
     - 67,231
   * - utilisation, wire length
     - 48.2%
     - 48.2%
     - 48.2%, 3.81 m (met1 1.42 m, met2 1.43 m, met3 0.84 m, met4 0.12 m)

Worst paths
-----------

From the sign-off run's timing reports, the worst path of each mode,
corner and check (the asynchronous group aside, whose worst is +0.296 ns
of removal at ff):

::

  func  ss_100C_1v60  setup +0.495 ns  req_valid (input port) -> u_intake/req_ready[6]$_DFF_PN0_
  func  ss_100C_1v60  hold  +0.233 ns  u_write_buffer/input_data_q[119]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro
  func  ff_n40C_1v95  setup +4.427 ns  u_return_buffer/g_slice[1].u_sram/u_macro -> u_return_buffer/g_slice[1].u_sram/read_data[6]$_DFF_PN0_
  func  ff_n40C_1v95  hold  +0.035 ns  u_ring/chain[108]$_DFF_PN1_ -> u_ring/shadow[100]$_DFF_PN1_
  shift ss_100C_1v60  setup +3.971 ns  u_ring/payload[88]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ss_100C_1v60  hold  +0.233 ns  u_write_buffer/input_data_q[119]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro
  shift ff_n40C_1v95  setup +9.724 ns  u_ring/payload[7]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ff_n40C_1v95  hold  +0.035 ns  u_ring/chain[108]$_DFF_PN1_ -> u_ring/shadow[100]$_DFF_PN1_

Clock report and clock routing report
-------------------------------------

Our clock report (``make clock-report`` inside ``make signoff``, on
final_eco's database and the flow's extraction) passes in both modes at
every corner. Shift gives the same figures as func:

::

  func   ss_100C_1v60  ctl_clk  insertion 3.510 ns  skew 0.402 ns  slew 0.369 ns (ctl_clk_pin_1/A)
         ctl_clk  gated      384 sinks, latest arrival from 3.255 to 3.497 ns
         ctl_clk  ungated  10601 sinks, latest arrival from 3.108 to 3.506 ns
         ctl_clk  sram        16 sinks, latest arrival from 3.233 to 3.510 ns
         ctl_clk  gate outputs: worst slew 0.190 ns
         ctl_clk input slew by trunk stage: port 0.369, pin 0.369, feeder 0.296, middle 0.331, half 0.357, column 0.304, column_north 0.247, column_south 0.247
  func   ss_100C_1v60  ring_clk insertion 3.026 ns  skew 0.505 ns  slew 0.379 ns (ring_clk_centre_6/A)
  func   tt_025C_1v80  ctl_clk  insertion 2.118 ns  skew 0.234 ns  slew 0.248 ns
  func   tt_025C_1v80  ring_clk insertion 1.758 ns  skew 0.271 ns  slew 0.265 ns
  func   ff_n40C_1v95  ctl_clk  insertion 1.534 ns  skew 0.168 ns  slew 0.205 ns
  func   ff_n40C_1v95  ring_clk insertion 1.243 ns  skew 0.220 ns  slew 0.217 ns
  CLOCK REPORT PASS (each of func and shift at ss, tt and ff)

The clock routing report still fails, on 487 of 857 nets:

::

  857 clock nets above the leaf buffers, 127884 um routed, 487 with exceptions
    met1/met2: 4526 stubs (5574.7 um), 1200 other segments (6803.3 um, longest 51.82 um)
  CLOCK ROUTE REPORT FAIL (487)

Two probes on copies of this database routed only the 857 clock nets
again among the kept signal wires, outside the flow and not counted as
attempts. With the routing layers set to met3 and met4 the detailed
router stopped at once on pin access of kept nets (DRT-1231). With the
clock rule widened to 1.2 um on met1 and met2 instead, it reached 37,725
violations in its first round and 39,217 in its third, and was stopped. A
clock route of its own, before the signal nets, has not been tried.

``make signoff``
----------------

The closing count of ``make signoff`` was "8 passed, 2 failed". The
sign-off run failed on its stale pending row (above). The flow checks
failed on the clock routing report and the outline check (48.2% placed
utilisation against 45 +- 2%, its pending row), while the clock report,
SDC and pin-order checks passed. The four-state and scan shift
simulations on the final netlist, every fault case, ``make views`` and
all four view checks passed, and each view check failed on its bad input
as it must.

The first ECO (9194abf)
-----------------------

The first version of the ECO stage ran as run final_eco too, built by ``make signoff FLOW_VARIANT=final
JOBS=12 ECO_SIGNOFF=build/signoff-record`` in the fresh clone that had
built run final, at 9194abf. The flow stages of 9194abf hash equal to those
of run final (the stage records of synthesis to the GDS were kept, each
checked against the content of its inputs), so only the ECO stage and the
steps after it ran. ``ECO_SIGNOFF`` names the folder of run final's
recorded sign-off run, whose report lists the hash of that very database,
so the ECO read sign-off's parasitics of it. The flow stages ran at 8
threads, the ECO stage and the steps after it at 12. In this section, run
final_eco and the ECO mean that first version, and "now" means 9194abf.

What the ECO does
~~~~~~~~~~~~~~~~~

The ECO reads the routed database and sign-off's parasitics at each
corner, repairs on them, and then routes every net again with the flow's
settings.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Run final_eco
   * - input
     - 23 slew misses over 0.75 ns, 1 SRAM dout1 load over its limit,
       functional setup +0.479 ns, hold +0.005 ns (sign-off's parasitics)
   * - SRAM dout1
     - a buf_4 at the one pin over 80% of its limit
   * - slew on the extracted wires
     - 2 nets (the scan net with 22 diodes and one more) get a buffer at
       their loads, and 104 output pins driven from over 100 um away get a
       buffer at the pin
   * - hold
     - no delay cell at the SRAM inputs; the resizer's hold repair to
       0.02 ns
   * - legalisation
     - 110 cells added, 222 nets changed, every unchanged cell locked
   * - global route
     - every net, no overflow after up to 100 congestion rounds (3 minutes); 8,767 clock guides below met3 cut to the pins
   * - detailed route
     - 0 violations after 27 minutes (12 threads)
   * - antennas
     - four rounds (197, 16, 1 and 1 nets; 313, 25, 1 and 2 diodes), each followed by detailed routing with 0 violations; 0 antenna violations after them (22 minutes)
   * - fill, supplies, GDS
     - fill, supplies of the new cells (FLW-0993), GDS; 56 minutes for the stage

Sign-off
~~~~~~~~

The whole sign-off run of ``make signoff`` (``-D variant=final_eco --record``, 12
jobs, 24 minutes) ran with the electrical row taken out of
``signoff/pending``, because a test copy had passed that check:

::

  FAIL  electrical   15 of 19 items passed, 271 s
          fail slew/func/ss_100C_1v60: 75 pins over; worst ANTENNA_4397/DIODE 1.164 ns (at most 0.75), ANTENNA_4395/DIODE 1.164 ns (at most 0.75)
          fail slew/func/tt_025C_1v80: 22 pins over; worst ANTENNA_4397/DIODE 0.774 ns (at most 0.75), ANTENNA_4395/DIODE 0.774 ns (at most 0.75)
  SIGNOFF FAIL ddrc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The 75 pins lie on four nets that the ECO routed again: three long scan
nets with 18 to 34 diodes each (net19445, net19468, net19837) and one with
7 (net20116); 71 pins are diodes, 21 of them added by the ECO's own
antenna rounds, and 4 are loads. In run final these nets passed. The ECO
had judged slew on run final's routes and then replaced them, so it never
saw these. The row went back into ``signoff/pending`` with these figures,
and the recorded run, again whole, gave:

::

  SIGNOFF OPEN ddrc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

That run (``signoff run signoff/ddrc.toml -D variant=final_eco -j 6
--record``, pending file of 2bc027f, 28 minutes) wrote runs/signoff.csv.

.. list-table:: Against run final, by class
   :header-rows: 1

   * - Check
     - Run final
     - Run final_eco
   * - data slew over 0.75 ns at ss
     - 23 pins, worst 0.836 ns (22 antenna diodes on one scan net, and
       ``dfi_wrdata_p3[29]``)
     - 75 pins (22 at tt), worst 1.164 ns, on four rerouted nets; ``dfi_wrdata_p3[29]`` and run final's scan net pass
   * - SRAM dout1 load over the Liberty limit
     - 1 pin, 28.97 fF against 27.56 fF
     - 0 pins, worst 9.35 fF at an SRAM dout1 pin
   * - setup at ss (func, shift)
     - +0.479 ns, +3.963 ns
     - +0.409 ns, +3.977 ns
   * - hold, worst corner
     - +0.005 ns (ff)
     - +0.046 ns (ff)
   * - clocks, antenna, routing, DRC, LVS, equivalence, gate-level
       simulation
     - pass
     - pass
   * - power, static IR drop
     - 148.7 mW, 0.72% (12.95 mV)
     - 148.8 mW, 0.72% (13.0 mV)
   * - placed cells (taps and fill not counted)
     - 66,957, of them 4,404 antenna diodes
     - 67,408 (110 cells added by the ECO, and its diodes)

Worst paths
~~~~~~~~~~~

From the sign-off run's timing reports, the worst path of each mode,
corner and check:

::

  func  ss_100C_1v60  setup +0.409 ns  u_ring/cfg[90]$_DFFE_PN0P_ -> u_return_buffer/g_slice[0].u_sram/write_address_q[8]$_DFF_P_
  func  ss_100C_1v60  hold  +0.212 ns  u_write_buffer/input_data_q[63]$_DFF_P_ -> u_write_buffer/g_slice[1].u_sram/u_macro
  func  ff_n40C_1v95  setup +4.437 ns  u_return_buffer/g_slice[1].u_sram/u_macro -> u_return_buffer/g_slice[1].u_sram/read_data[6]$_DFF_PN0_
  func  ff_n40C_1v95  hold  +0.046 ns  u_ring/chain[108]$_DFF_PN1_ -> u_ring/shadow[100]$_DFF_PN1_
  shift ss_100C_1v60  setup +3.977 ns  u_ring/payload[88]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ss_100C_1v60  hold  +0.212 ns  u_write_buffer/input_data_q[63]$_DFF_P_ -> u_write_buffer/g_slice[1].u_sram/u_macro
  shift ff_n40C_1v95  setup +9.758 ns  u_ring/payload[88]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ff_n40C_1v95  hold  +0.046 ns  u_ring/chain[108]$_DFF_PN1_ -> u_ring/shadow[100]$_DFF_PN1_

Clock report and clock routing report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our clock report (``make clock-report`` inside ``make signoff``, on
final_eco's database and the flow's extraction) passes in both modes at
every corner; shift gives the same figures as func:

::

  func   ss_100C_1v60  ctl_clk  insertion 3.533 ns  skew 0.418 ns  slew 0.369 ns (ctl_clk_pin_1/A)
  func   ss_100C_1v60  ring_clk insertion 2.997 ns  skew 0.504 ns  slew 0.388 ns (ring_clk_centre_6/A)
  func   tt_025C_1v80  ctl_clk  insertion 2.109 ns  skew 0.221 ns  slew 0.242 ns
  func   tt_025C_1v80  ring_clk insertion 1.750 ns  skew 0.280 ns  slew 0.277 ns
  func   ff_n40C_1v95  ctl_clk  insertion 1.525 ns  skew 0.156 ns  slew 0.199 ns
  func   ff_n40C_1v95  ring_clk insertion 1.242 ns  skew 0.218 ns  slew 0.229 ns
  CLOCK REPORT PASS (each of func and shift at ss, tt and ff)

The tree's cells are run final's; its wires were routed again by the
ECO, which moved ctl_clk by under 10 ps and ring_clk by 46 ps at ss.

The clock routing report still fails, a little better than on run final
(493 nets, 7.3 mm):

::

  857 clock nets above the leaf buffers, 127717 um routed, 472 with exceptions
    met1/met2: 4551 stubs (5595.2 um), 1201 other segments (6650.4 um, longest 38.22 um)
  CLOCK ROUTE REPORT FAIL (472)

``make flow-checks`` stopped there, so the outline, SDC and pin-order
checks did not run inside ``make signoff``; it now runs every check and
counts the failures (163e0fb, seen on run final_eco: two of five fail). They ran on their own afterwards, by
their make targets with the same settings (839adb0): the outline check
fails as on run final (48.2% against 45 +- 2%, its pending row), and the
SDC and pin-order checks pass.

``make signoff``
~~~~~~~~~~~~~~~~

The closing count of ``make signoff`` was "6 passed, 4 failed": the
sign-off run (electrical), the flow checks (above), and the view checks
and their fault cases. The step that writes the views was handed run
final instead of final_eco by an unquoted shell test (``[: !=: unary
operator expected``), kept run final's views, and the checks then found
no views of final_eco. With that fixed (839adb0), ``make views
views-check views-check-fault FLOW_VARIANT=final_eco`` wrote the views
and passed all four checks, each fault case failing as it must. The
Liberty model check now passes at 80 fF as well (run final: up to 75 ps
off on 20 outputs), since the ECO put buffers at the far output pins:

::

  tolerance 0.002 ns at the specified load, 0.02 ns at 0.080 pF
  VIEWS MODEL CHECK PASS

Four-state and scan shift simulations on the final netlist pass (2,790
cycles; 2,812 shift cycles through all nine chains), and so does every
fault case of the flow checks.

The ECO's test copies
~~~~~~~~~~~~~~~~~~~~~

Each version of the ECO ran on a copy of run final's database with
sign-off's parasitics before it went into the stage (variants outside
make, 6 threads):

* Routing only the changed nets among the kept wires (ecotest2) left
  5,808 violations after 64 rounds with the clock rule on the kept clock
  nets (4,483 of them met3 spacing), and 1,494 shorts with the rule off.
  The shorts ran along two long scan nets routed again and along the new
  output pin buffers at the south edge.
* New guides for the changed nets from an incremental global route, and a
  whole detailed route (ecotest3), routed clean in 72 minutes, and
  sign-off's slack, electrical, clocks and antenna checks passed on it
  (worst data slew 0.614 ns, setup +0.501 ns, hold +0.045 ns). Its
  routing check failed on two open nets: two hold buffer nets that the
  incremental route gave no guide. The ECO now routes every net globally
  as well, and stops (FLW-0999) on a net with two or more pins and no
  wire; that stop fails on ecotest3's database (``2 nets have no wires:
  net22200 net22202``) and passes on run final's.

On run final_eco itself, the whole global route stopped after 30
congestion rounds with seven gcells over capacity by one vertical track on
the return row's top edge (GRT-0116); 100 rounds cleared them. The next
attempt left one antenna violation after three antenna rounds and failed
the placement check after fill on two padding misses beside tie cells; the
stage now takes up to five rounds and fills without the padding, as the
flow's own fill stage does.

Repair on the final global routes (run release, stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the ECO was settled, a run from run final's placement tried the
fix at its cause in the flow: a buffer at each far output pin in the
tree stage, and repair_design again after the global route stage's last
whole route, diodes included, until it changed nothing. The repair
rounds made things worse. Each round's incremental route sent the
changed SRAM dout1 nets further round the crowded macro edges, the next
round chained wire buffers on them (up to 20 clkbuf_2 between one dout1
pin and its buffer), and the estimate's worst setup fell from +0.043 to
-3.73 ns. The estimate had shown no slew miss at the limit either, so it
could not have seen the scan net that sign-off extracted at 0.836 ns. The
run was stopped before detailed routing, and both changes were taken out
again. With the tree stage's pin buffers kept under dont_touch, the global
route stage had stopped earlier still (RSZ-3006), since the resizer cannot
buffer a net before a dont_touch load.
