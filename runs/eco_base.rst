ECO on the routed database of run base
======================================

Run base_eco is the ECO stage (``make eco``, ``flow/eco.mk`` and
``flow/scripts/eco.tcl``) applied to the routed database of the first full
pass. It proves the stage before the closing run. The RTL, constraints and
routed database of run base are its only inputs, and ORFS finishes the new
run to GDS.

Cause
-----

Sign-off of run base failed on three classes that belong to an ECO:

* Data slew. The antenna repair after detailed routing added up to 40 diodes
  to single nets, and no repair ran on the global routes. Many long nets
  from the centre band to the pin bands were routed round an SRAM row at
  about twice their Manhattan length (``net17641``, 875 um apart and
  0.36 pF of wire, 1.30 ns at its load).
* SRAM read port loads. Seven dout1 pins of return slice 1 drive wires of up
  to 78.6 fF against the Liberty's 27.6 fF.
* Hold at the SRAM inputs. The SRAM clock pins are reached about 0.4 ns
  after the write-buffer registers, and the late derate on the capture
  clock is taken on 5 ns of insertion at ss, so din0, addr0 and addr1 pins
  miss by up to 0.196 ns.

Fix
---

The stage reads the routed database with sign-off's own extraction, one
SPEF for each corner, in one session with ss, tt and ff loaded and the
functional SDC as the flow reads it (scan_en and scan_mode free, so that
hold covers the shift paths too). The extraction is copied from sign-off's
folder only when its report lists the hash of this database. In order:

* A buf_4 is put at each dout1 pin whose load exceeds 80% of its limit (15
  pins).
* ``repair_design`` at a 15% slew margin and 20% capacitance margin. Its
  checks read the extraction, and it buffers and sizes on the placement
  estimate.
* Nets that are still over 0.6375 ns after that are routed round an SRAM,
  which the placement estimate cannot see. They lose their wires and are
  routed afresh (68 nets).
* A dlygate4sd1_1 at each SRAM input pin whose hold slack is under 0.05 ns
  at any corner (59 pins), then ``repair_timing -hold`` at 0.02 ns for the
  rest (7 buffers), then ``repair_timing -setup``.
* Legalisation with every unchanged cell LOCKED, a global route of the nets
  without wires, detailed routing, antenna repair, fill and
  ``global_connect``. The result is ``6_1_fill.odb`` of run base_eco, with
  the input's final SDC, and ``make eco`` lets ORFS write its report,
  netlist, parasitics and GDS.

Three attempts stopped, and each cause was fixed for the next:

* The resizer's global-route estimate (``est::set_parasitics_src
  global_routing``) replaced the extraction of every net. Hold then read
  -0.45 ns on ring_clk paths that sign-off passes, and 96 delay cells and
  92 hold buffers were placed on that view. The estimate is no longer used.
* The router stopped with DRT-1231 on two RESET_B pins that pin access
  leaves without an access point (four such pins in the first full pass
  too), on nets that still had their old wires. Those nets now lose their
  wires and the router starts again.
* The antenna repair after routing found 145 violations, inserted 363
  diodes, and its incremental global route stopped with GRT-0183 (heap
  underflow on ``net15701``) while the trunk nets carried their rule. The
  rule is now taken off for the repair and put back for routing, and the
  routed state is written first (``eco_routed.odb``), so that such a stop
  no longer costs the routing.

Results
-------

The ECO session's own view, with sign-off's extraction for every net that
kept its wires and the placement estimate for the others:

.. code-block:: text

   [INFO FLW-0983] Input: 2546 slew and 7 capacitance violations, setup -0.561 ns, hold -0.196 ns.
   [INFO RSZ-0039] Resized 971 instances.
   [INFO RSZ-0038] Inserted 129 buffers in 378 nets.
   [INFO FLW-0985] 68 nets over 0.6375 ns lose their wires and are routed again.
   [INFO FLW-0987] Hold round 0: 59 delay cells at SRAM input pins.
   [INFO FLW-0988] 217 cells added, 2317 nets to route again.
   [INFO FLW-0983] Before routing: 106 slew and 0 capacitance violations, setup -0.007 ns, hold 0.020 ns.

The 106 slew violations before routing are the 68 nets without wires,
still read with their old extraction. The setup figures include the scan_en
paths to the clock gates, which the flow's reading of the SDC leaves free.

.. list-table:: By class, ss_100C_1v60 unless stated
   :header-rows: 1

   * - Class
     - base, sign-off
     - base_eco, ECO session before routing
     - base_eco, sign-off
   * - data slew over 0.75 ns
     - 2,546 pins (82 at tt), worst 1.397 ns
     - 106 pins, all on the 68 nets routed again
     - not run
   * - capacitance
     - 7 pins (5 at tt and ff), worst 78.6 fF
     - 0
     - not run
   * - hold, ss / tt / ff
     - -0.196 / -0.109 / -0.072 ns, 16 / 17 / 19 endpoints
     - +0.020 ns, worst of all corners
     - not run
   * - setup
     - -0.008 ns, one endpoint
     - -0.007 ns (flow view)
     - not run
   * - router violations
     - 0
     - 0 after the first detailed route (attempt three)
     - not run
   * - antenna violations
     - 0
     - 145 after that route
     - not run
   * - cells added
     - none
     - 217 (15 dout1 buffers, 129 by repair_design, 59 delay cells, 14 by
       repair_timing), 989 resized
     - not run

Run time of each step at 4 threads (attempt three): loading with the three
extractions 73 s, dout1 buffers 0 s, repair_design and the net selection
22 to 38 s, hold 6 s, setup 6 to 8 s, legalisation 4 to 5 s, global route 42
to 193 s, detailed route 2,237 s. The detailed route includes one restart
after DRT-1231 (about 5 minutes of pin access each time) and went from
21,809 violations after the first iteration through 7,802, 7,227 and 773 to
0. Legalisation moved the new and resized cells by 3,799 um in all, one of
them by 130 um.

What failed or was not checked
------------------------------

* No attempt has yet reached ``6_1_fill.odb``. The fourth attempt, with the
  antenna repair fixed, passed the DRT-1231 restart and was in detailed
  routing when this record was written (23,329 violations after its first
  iteration, 47 after its eleventh). So ORFS has not finished run
  base_eco, and ``signoff run signoff/ddrc.toml --only
  timing,electrical -D variant=base_eco`` was not run. Every base_eco
  figure above is the ECO session's estimate, and the antenna repair after
  routing has not yet been seen to work.
* Sign-off's folder was emptied by a later run while the stage was being
  developed. The stage now keeps its own copy of the extraction, and the
  one used here came from ``signoff run signoff/ddrc.toml --only
  parasitics -D variant=base``, whose report lists the hash of base's
  ``6_final.odb``.
* ``repair_design`` sized 971 cells, which puts about 2,300 nets back
  through the router. A repair that only buffers the nets over the limit
  would route far less.
* The 68 rerouted nets get no buffer. Whether their new routes stay short
  is known only after extraction.
* The setup repair worked on the flow's view and added 7 buffers and 18
  sizings on scan_en paths that sign-off's functional mode does not time.
* The global router settings changed in ``global_route_setup.tcl`` between
  the third and fourth attempts (met3 and met4 adjustments of 0, trunk rule
  kept on), and the stage reads them from there.
