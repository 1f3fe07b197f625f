Run final
=========

Run final was built by ``make finish FLOW_VARIANT=final JOBS=8`` in a fresh
clone, with build/ a link to an empty folder: synthesis to placement at
941a50c, the clock tree to the GDS at 69b0d7b (the ring trunk's centre
stage moved and the global route repeated after antenna repair, after the
first global route of 941a50c stopped; see below). Every stage ran at 8
threads. The sign-off run below judged its routed database without the ECO
stage (``signoff run signoff/ddrc.toml -D variant=final -j 6``, 30
minutes, before the pending file was brought up to date).

Changes against run closing, each at its cause:

* RTL (941a50c, review row 33): the response pins come from the output
  stage's flops, for the 25 ``rsp_data`` outputs 0.262 ns late in run
  closing.
* Tree stage: supplies connected with dont_touch lifted (1,280 supply pins
  on no net in run closing); a buf_4 at every SRAM dout1 pin (11 pins up to
  184.9 fF in run closing); the ring reset synchroniser's group fed by a
  local inverter pair off the pin stage (0.521 ns of slew in run closing);
  the ring trunk's centre stage in the centre band.
* Global route: repair_design with half the slew limit as margin, and
  timing repair with a 0.1 ns setup margin, on the global routes before
  antenna repair; antenna repair may leave congestion for a whole global
  route with congestion rounds.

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
     - 51,145 cells
   * - floorplan and placement
     - 18 min
     - 46% utilisation in the frozen core (4,441.3 x 1,270.2 um)
   * - clock tree and repair
     - 4 min
     - ctl_clk 1,646 tree cells and 1,200 leaves; 256 dout1 buffers;
       estimate +0.18 ns setup, +0.05 ns hold
   * - global route
     - 29 min
     - no overflow; 8,949 slew misses at half the limit repaired (8,506
       resized, 1,217 buffers); 3,741 diodes in five antenna rounds, then a
       whole route with no overflow; 8,767 clock guides below met3 cut to
       the pins
   * - detailed route
     - 99 min
     - 0 violations after 36 minutes, then four antenna rounds (556, 82,
       24 and 1 diodes), each followed by detailed routing; 0 antenna
       violations
   * - finish
     - 4 min
     - 66,957 placed cells besides taps and fill (4,404 of them antenna
       diodes), 48.2% utilisation

The first global route at 941a50c stopped with GRT-0232 after antenna
repair: 58 gcells over capacity by one to three vertical tracks on the
return row's top edge (y 489.9 to 496.8 um), where the SRAM pins leave
almost no vertical tracks. The ring trunk's centre and feeder stages had
been placed at the mean y of the ring's group buffers, which put all ten
inverters on that edge at x 826 and 1,650 um. 69b0d7b moves them into the
centre band and lets the antenna repair leave congestion for a whole
global route, which then had no overflow.

Sign-off
--------

The first sign-off run (pending file of run closing):

::

  SIGNOFF FAIL ddrc (not signed off): 25 passed; failed: grid, ir, slack, record; open: electrical

Grid, IR and slack failed only because their pending rows of run closing
had nothing left to cover ("nothing fails under the pending row: remove
the row"); those rows are removed. The record failed because
runs/signoff.csv held run closing's figures. The whole run again with the
pending file brought up to date and ``--record`` (317c2e3, 8 jobs, 35
minutes) wrote runs/signoff.csv:

::

  SIGNOFF OPEN ddrc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical is open:

::

  fail slew/func/ss_100C_1v60: 23 pins over; worst ANTENNA_1313/DIODE 0.8359 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_return_buffer/g_slice[1].u_sram/u_macro/dout1[6] 28.97 fF (at most 27.56)

22 of the 23 pins are on one scan net into ``u_ring/cfg[144]``
(net19661), to which the five antenna rounds of the global route stage
gave 22 diodes after that stage's slew repair; the 23rd is the output pin
``dfi_wrdata_p3[29]`` (0.809 ns), whose buffer sits far from the pin.

.. list-table:: Against run closing
   :header-rows: 1

   * - Check
     - Run closing
     - Run final
   * - setup at ss (func)
     - -0.477 ns, 5 endpoints; outputs -0.262 ns
     - +0.479 ns
   * - hold, worst corner
     - +0.012 ns (ff)
     - +0.005 ns (ff)
   * - data slew over 0.75 ns at ss
     - 2,015 pins, worst 1.186 ns
     - 23 pins, worst 0.836 ns
   * - SRAM dout1 load over the Liberty limit
     - 11 pins, up to 184.9 fF
     - 1 pin, 28.97 fF
   * - supply pins on no net
     - 1,280
     - 0 (grid passes)
   * - static IR drop
     - not judged
     - 0.72% (12.95 mV)
   * - power
     - 147.5 mW
     - 148.7 mW
   * - DRC, LVS, antenna, equivalence, gate-level simulation
     - pass
     - pass

Worst paths
-----------

From the sign-off run's timing reports, worst path of each mode, corner and
check:

::

  func  ss_100C_1v60  setup +0.479 ns  u_ring/cfg[90]$_DFFE_PN0P_ -> u_return_buffer/g_slice[0].u_sram/write_address_q[8]$_DFF_P_
  func  ss_100C_1v60  hold  +0.204 ns  u_write_buffer/input_data_q[119]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro
  func  ff_n40C_1v95  setup +4.419 ns  u_return_buffer/g_slice[1].u_sram/u_macro -> u_return_buffer/g_slice[1].u_sram/read_data[6]$_DFF_PN0_
  func  ff_n40C_1v95  hold  +0.005 ns  u_ring/chain[107]$_DFF_PN0_ -> u_ring/shadow[99]$_DFF_PN0_
  shift ss_100C_1v60  setup +3.963 ns  u_ring/payload[88]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ss_100C_1v60  hold  +0.204 ns  u_write_buffer/input_data_q[119]$_DFF_P_ -> u_write_buffer/g_slice[3].u_sram/u_macro
  shift ff_n40C_1v95  setup +9.728 ns  u_ring/payload[88]$_DFF_P_ -> u_ring/load_error$_DFFE_PN0P_
  shift ff_n40C_1v95  hold  +0.005 ns  u_ring/chain[107]$_DFF_PN0_ -> u_ring/shadow[99]$_DFF_PN0_

Clock report
------------

Our clock report (flow/checks/clock_report.tcl, run directly with the
make target's settings on run final's 6_final.odb and 6_final.spef) passes
in both modes at every corner:

::

  func   ss_100C_1v60  ctl_clk  insertion 3.529 ns  skew 0.410 ns  slew 0.369 ns (ctl_clk_pin_1/A)
         ctl_clk  gated      384 sinks, latest arrival from 3.263 to 3.507 ns
         ctl_clk  ungated  10601 sinks, latest arrival from 3.120 to 3.516 ns
         ctl_clk  sram        16 sinks, latest arrival from 3.243 to 3.529 ns
         ctl_clk  gate outputs: worst slew 0.190 ns
         ctl_clk input slew by trunk stage: port 0.369, pin 0.369, feeder 0.298, middle 0.330, half 0.356, column 0.303, column_north 0.247, column_south 0.246
  func   ss_100C_1v60  ring_clk insertion 3.043 ns  skew 0.531 ns  slew 0.380 ns (ring_clk_centre_6/A)
         ring_clk input slew by trunk stage: port 0.369, pin 0.369, feeder 0.284, centre 0.380
  func   tt_025C_1v80  ctl_clk  insertion 2.127 ns  skew 0.231 ns  slew 0.248 ns
  func   tt_025C_1v80  ring_clk insertion 1.775 ns  skew 0.293 ns  slew 0.267 ns
  func   ff_n40C_1v95  ctl_clk  insertion 1.544 ns  skew 0.167 ns  slew 0.206 ns
  func   ff_n40C_1v95  ring_clk insertion 1.260 ns  skew 0.237 ns  slew 0.219 ns
  CLOCK REPORT PASS (each of func and shift at ss, tt and ff)

Shift mode gives the same figures. Sign-off's clocks check passes too
(register clock pins within 150 ps at tt).

Clock routing report
--------------------

::

  857 clock nets above the leaf buffers, 127901 um routed, 493 with exceptions
    met1/met2: 4549 stubs (5651.8 um), 1332 other segments (7300.2 um, longest 40.62 um)
  CLOCK ROUTE REPORT FAIL (493)

Cutting the global router's guides below met3 to the pin stubs took the
met1 and met2 pieces beyond a stub from 10.4 mm on 626 of 950 nets (run
closing) to 7.3 mm on 493 of 857 nets; many are just over the 2.86 um
stub (2.9 to 4 um). The detailed router has no layer range per net.

ECO stage
---------

Not part of these figures, and not finished. ``make signoff`` on run final
started the ECO stage of ed96c2b, whose repairs on the platform's
extraction saw no slew miss (the sign-off extraction shows 23) and whose
whole new route would have thrown away the routes they were judged on; it
was stopped.

The ECO stage now (7fee546) reads sign-off's parasitics where a sign-off
run of the same database has written them, buffers each
net whose extracted slew misses at its loads and each output pin over
100 um from its driver at the pin, routes only the changed nets after an
incremental global route started once the repairs are done, and stops if
detailed routing leaves a violation. A test copy on run final's database
with sign-off's parasitics (variant ecotest2, outside make):

::

  Input: 23 slew and 1 capacitance violations, setup -0.274 ns, hold 0.005 ns   (flow constraints, scan free)
  2 nets over the slew limit on their extracted wires get a buffer at their loads.
  104 output pins over 100 um from their drivers get a buffer at the pin.
  112 cells added, 225 nets to route again.
  Before routing: 0 slew and 0 capacitance violations, setup 0.060 ns, hold 0.022 ns.
  (detailed routing: three restarts on reset pins without an access point, then)
  Number of violations = 5808: met3 spacing 4,483, shorts 486 met1, 315 met2, 380 met3, 55 met4

The incremental global route passed (GRT-0228 is gone), but the detailed
router could not clear the kept wires: most violations are met3 spacing
around the clock nets' double-width wires, held to the rule's spacing
again, and the shorts run along one net at a 48.3 um pitch. The stage now
stops on such a result (FLW-0998, seen to fail on this report). A second test copy with the clock rule taken off the kept clock nets
before the ECO's detailed routing (the stage as committed after this
record) left 1,494 violations, and the stage stopped there (FLW-0998). The
ECO stage has not yet produced a clean routed database.
