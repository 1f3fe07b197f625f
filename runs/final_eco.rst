Run final_eco
=============

Run final_eco is the ECO stage on run final's routed database, and the
closing run of the block. It was built by ``make signoff FLOW_VARIANT=final
JOBS=12 ECO_SIGNOFF=build/signoff-record`` in the fresh clone that had
built run final, at 9194abf. The flow stages of 9194abf hash equal to those
of run final (the stage records of synthesis to the GDS were kept, each
checked against the content of its inputs), so only the ECO stage and the
steps after it ran. ``ECO_SIGNOFF`` names the folder of run final's
recorded sign-off run, whose report lists the hash of that very database,
so the ECO read sign-off's parasitics of it. The flow stages ran at 8
threads, the ECO stage and the steps after it at 12.

What the ECO does
-----------------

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
     - every net, {{GRT}}
   * - detailed route
     - {{DRT}}
   * - antennas
     - {{ANT}}
   * - fill, supplies, GDS
     - {{FILL}}

Sign-off
--------

{{SIGNOFF}}

.. list-table:: Against run final, by class
   :header-rows: 1

   * - Check
     - Run final
     - Run final_eco
   * - data slew over 0.75 ns at ss
     - 23 pins, worst 0.836 ns (22 antenna diodes on one scan net, and
       ``dfi_wrdata_p3[29]``)
     - {{SLEW}}
   * - SRAM dout1 load over the Liberty limit
     - 1 pin, 28.97 fF against 27.56 fF
     - {{CAP}}
   * - setup at ss (func, shift)
     - +0.479 ns, +3.963 ns
     - {{SETUP}}
   * - hold, worst corner
     - +0.005 ns (ff)
     - {{HOLD}}
   * - clocks, antenna, routing, DRC, LVS, equivalence, gate-level
       simulation
     - pass
     - {{REST}}
   * - power, static IR drop
     - 148.7 mW, 0.72% (12.95 mV)
     - {{POWER}}
   * - placed cells (taps and fill not counted)
     - 66,957, of them 4,404 antenna diodes
     - {{CELLS}}

Worst paths
-----------

From the sign-off run's timing reports, the worst path of each mode,
corner and check:

::

{{PATHS}}

Clock report and clock routing report
-------------------------------------

{{CLOCKS}}

The ECO's test copies
---------------------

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
--------------------------------------------------------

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
