Area by stage, run final
========================

The outline check measures the area of every instance except fill and
decap (macros and taps included) over the core area of 4,441.3 by
1,270.2 um (5,641,517 um2) and needs 45 +- 2%. Run final ends at 48.18%
and run final_eco at 48.20%, so 67,800 um2 (1.20% of the core) must go
to reach the upper edge of 47.0%. We read every stage database of run
final (synthesis to placement at 941a50c, clock tree to GDS at 69b0d7b, 8
threads) and the ECO result of run final_eco with
``flow/scripts/area_breakdown.tcl`` at f349ade (the stage and slack
figures at 96d85c1, whose code for them is the same), and list what each
stage added, by cell class and by the change that added it.

The script compares each stage with the one before it by instance name.
A name that is new is an added cell, a name that is gone is a removed
cell, and a name whose master changed is a resized cell, counted up or
down by its area. New cells are grouped by their name with the numbers
taken out, which names the step that made them (see the table of
patterns below). Clock cells are the buffers, inverters, delay cells and
gates on the nets from ``ctl_clk`` and ``ring_clk``, and port buffers are
the resizer's ``inputN`` and ``outputN`` and the ECO's ``eco_port_N``.
Every other cell is classed by its master.

Utilisation by stage
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Stage
     - Utilisation
     - Added (um2)
     - Main change, with the log's own count
   * - 1_synth
     - 42.72%
     -
     - netlist: 11,828 flops without scan, 33,599 logic cells, 5,703 buffers
   * - 2_1_floorplan
     - 43.85%
     - +63,898
     - 11,826 flops to scan flops +74,459 (FLW-0931: 2,799 + 7,711 + 936
       + 380), 2,319 synthesis buffers removed -10,880 (RSZ-0026: 2,319),
       125 tie cells +469 (RSZ-0042: 72 + 53)
   * - 2_floorplan
     - 44.93%
     - +60,737
     - 48,543 taps (TAP-0005: 48,543)
   * - 3_3_place_gp
     - 46.16%
     - +69,577
     - timing-driven placement's repair: 7,116 ``place`` and 5 ``wire``
       buffers +46,117, 2,729 cells resized up +12,552 (GPL-0107:
       +51,300 and +3,825 um2; RSZ-0038: 3,758 + 584 buffers; RSZ-0039:
       2,410 + 728 resized). Port buffers 609 +5,967 (RSZ-0027/0028: 322
       + 412). Scan enable tree and chain ends 994 +4,975 (FLW-0945: 886
       + 83 + 7)
   * - 3_4_place_resized
     - 46.30%
     - +7,589
     - repair_design: 514 buffers +6,371 (RSZ-0038: 514), 556 resized up
       +1,218 (RSZ-0039: 556)
   * - 4_cts
     - 47.04%
     - +41,913
     - clock tree 2,265 cells +33,264 and 15 gates sized up +56 (FLW-0950:
       1,646 cells in ctl_clk's tree), 583 ``hold`` delay cells +5,836
       (RSZ-0032: 104 hold buffers, +0.2% in its table), 256 SRAM dout1
       buffers +1,922 (FLW-0965: 256), repair 35 buffers +748 (RSZ-0038: 27)
   * - 5_1_grt
     - 48.15%
     - +62,706
     - repair_design at half the slew limit: 1,201 buffers +15,203 and
       8,497 cells resized +37,577 net, with those of repair_timing
       (RSZ-0038: 1,203; RSZ-0039: 8,488; RSZ-0051: 25; its table: +2.0%). repair_timing: 31 ``rebuffer``, 4
       ``clone``, 28 ``hold`` +564 (RSZ-0040: 31, RSZ-0049: 4, RSZ-0032:
       28). 3,741 antenna diodes +9,362 (GRT-0015: 2,418 + 729 + 384 +
       136 + 74)
   * - 5_route
     - 48.18%
     - +1,659
     - 663 antenna diodes (GRT-0015: 556 + 82 + 24 + 1)
   * - 6_final
     - 48.18%
     - 0
     - fill only
   * - final_eco
     - 48.20%
     - +1,246
     - 104 ``eco_port`` buffers +781, 164 diodes +410, 3 hold cells, 3
       slew and dout1 buffers

Area by cell class
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 14 14 12

   * - Class
     - 1_synth (um2)
     - final_eco cells
     - final_eco (um2)
     - Change (um2)
     - Of core
   * - macro
     - 1,901,004
     - 8
     - 1,901,004
     - 0
     - 33.70%
   * - tap
     - 0
     - 48,543
     - 60,737
     - +60,737
     - 1.08%
   * - flop with scan
     - 98,815 (no scan)
     - 4,115
     - 127,551
     - +28,736
     - 2.26%
   * - flop with scan and enable
     - 231,552 (enable only)
     - 7,711
     - 280,286
     - +48,734
     - 4.97%
   * - logic
     - 154,703
     - 33,689
     - 182,400
     - +27,697
     - 3.23%
   * - buffer and inverter
     - 23,675
     - 13,548
     - 110,068
     - +86,393
     - 1.95%
   * - clock cell
     - 282
     - 2,280
     - 33,602
     - +33,320
     - 0.60%
   * - hold and delay cell
     - 0
     - 607
     - 6,078
     - +6,078
     - 0.11%
   * - antenna diode
     - 0
     - 4,568
     - 11,431
     - +11,431
     - 0.20%
   * - port buffer
     - 0
     - 713
     - 6,197
     - +6,197
     - 0.11%
   * - total
     - 2,410,031
     - 115,782
     - 2,719,355
     - +309,324
     - 48.20%

No latch and no flop without scan is left after the floorplan's scan
replacement. The flop growth after it (+1,046 um2 at the global-route
stage, +3,062 um2 in all) is resizing.

Name patterns
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Pattern
     - Stage
     - Step that makes it
   * - ``place``
     - 3_3_place_gp
     - the repair inside timing-driven placement, kept at overflow 0.63
       and 0.19 (the rebuffer table after each repair_design, 7,128 and
       7,012 inserted)
   * - ``wire``, ``load_slew``, ``max_cap``
     - 3_4, 4_cts, 5_1_grt
     - repair_design, for slew along a wire, slew at a load and
       capacitance
   * - ``rebuffer``, ``clone``
     - 4_cts, 5_1_grt
     - repair_timing's buffer and clone moves
   * - ``hold``
     - 4_cts, 5_1_grt, final_eco
     - hold repair (``dlygate4sd3_1`` in most cases)
   * - ``inputN``, ``outputN``, ``eco_port_N``
     - 3_3_place_gp, final_eco
     - buffers at ports (the resizer's, and the ECO's at output pins
       driven from far away)
   * - ``scan_enable_buffer``, ``scan_in_buffer``, ``scan_out_buffer``
     - 3_3_place_gp
     - scan_stitch.tcl
   * - ``ctl_clk_*``, ``ring_clk_*``, ``u_gate_copy``, ``u_gate_leaf``,
       ``*_delay``
     - 4_cts
     - clock_trunk.tcl and the balance delay cells of clock_post_tree.tcl
   * - ``ddrc_dout``, ``eco_dout``, ``eco_slew``
     - 4_cts, final_eco
     - SRAM dout1 buffers and the ECO's slew buffers
   * - ``ANTENNA``
     - 5_1_grt, 5_route, final_eco
     - antenna diodes
   * - ``TAP_TAPCELL_ROW``
     - 2_floorplan
     - tapcell.tcl

What the limits need and what is margin
---------------------------------------

Before any repair the block is at 44.93%: the netlist with its scan
flops (43.85%) and the taps. The taps follow the kit's rule at the
platform's distance of 14 um and were not examined further. That leaves
116,800 um2 (2.07%) for everything the later stages add. The additions
fall into three groups.

* Needed by the function or a limit, 63,900 um2 (1.13%): the clock tree
  (33,320, for the clock slew, skew and insertion limits), antenna diodes
  (11,431), port buffers (6,197), hold cells (6,078 with the 28 hold
  buffers of repair_timing), the scan enable tree and chain ends (4,975)
  and the SRAM dout1 buffers (1,930).
* Slew and capacitance repair at the full limit and setup repair, the
  remaining 68,000 um2 (1.20%): the timing-driven placement's kept repair
  (58,669), the 3_4 stage's repair_design (7,589), the clock tree stage's
  (about 850) and repair_timing's moves. The placement's kept repair is
  counted here, because a repair on the final placement without it
  needs more (see (a) below).
* Margin, 52,780 um2 (0.94%): the global-route stage's repair_design at
  half the slew limit. It was set so that the diodes and the extraction,
  which that repair does not see, would not push slews over 0.75 ns
  (2,015 pins over at sign-off in run closing without it).

The needed additions and the repairs at the full limit take the block to
47.3%, so removing the margin alone does not reach 47.0%.

Area that could be recovered
----------------------------

(a) Timing-driven placement's kept repair. The placement kept two
repair_design passes made on unfinished placements (overflow 0.63 and
0.19), 58,669 um2, and the 3_4 stage's repair on the final placement then
added 7,589 um2 more (578 slew and 46 capacitance violations left). To
see what a repair of the final placement needs without them, the script
took 3_3_place_gp.odb, gave the 2,729 resized cells back their masters
from 3_2_place_iop.odb, removed the ``place`` and ``wire`` buffers
with every other new cell held, and ran the 3_4 stage's ``repair_design
-match_cell_footprint`` on the placement estimate at ss (2 threads, 6
minutes). remove_buffers took 6,935 of the 7,121 buffers named, and the
186 left stay in the area before the repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Repair of the final placement
     - Found
     - Added
     - Result
   * - flow: kept from placement, then 3_4
     - 578 slew, 46 capacitance (3_4)
     - 64,894 um2
     - 2,611,831 um2, 46.30%
   * - without the placement's changes
     - 3,282 slew, 401 capacitance
     - 81,139 um2 (4,836 buffers, 3,229 resized)
     - 2,628,076 um2, 46.59%

A repair of the final placement alone needs 16,200 um2 more than the
flow's changes, so nothing is recovered under (a). The kept repair is
smaller because the placement re-spaced its buffers after each pass
(3,864 and 7,622 removed, 7,128 and 7,012 inserted, -0.2% in its table).
A first attempt without holding the other cells lost the 609 port
buffers and the 994 scan buffers to remove_buffers as well (8,724
removed) and needed 98,686 um2; the script now holds them and stops if
more cells go than were named.

(b) Half-limit slew repair at the global-route stage. It added 52,780 um2
(15,203 in 1,201 buffers, 37,577 in resizing). The same repair_design
at the full limit on 4_cts.odb with the placement estimate added nothing
(``AREA_REPAIR_SLEW_MARGIN=0``, 0.0 um2), and the clock tree stage had
already repaired the 20 slew violations that it found. On global-route
parasitics the full-limit repair was not measured; a run at margin 50 on
the placement estimate was stopped after 5 minutes at 2,000 of 62,250
nets. The upper bound is therefore 52,780 um2 (0.94%), and it can only be
taken if the slew that the diodes and the extraction add is repaired
where it is seen, after the antenna rounds on extracted parasitics, as
the ECO does for single nets.

(c) Cells above drive 1 with setup slack to spare. The script timed
6_final.odb with 6_final.spef at ss (``sky130_fd_sc_hd__ss_100C_1v60``
and the SRAM views of run final's kit, the flow's SDC with scan paths
timed at the functional clock, propagated clocks). Worst setup slack is
-0.03 ns. 372 drivers are without parasitics, all of them unused SRAM
dout0 pins and tie cells. For every cell above drive 1 of its kind (or
above the smallest size where the kind has no drive 1), clock cells,
taps, diodes and macros left out, the area above that size is listed by
the worst setup slack at its outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Worst slack at the outputs
     - > 0 ns
     - > 0.5 ns
     - > 1 ns
     - > 2 ns
   * - cells
     - 16,765
     - 16,627
     - 16,283
     - 15,480
   * - area above drive 1 (um2)
     - 94,437
     - 92,795
     - 90,638
     - 85,273

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack > 1 ns, by class
     - Cells
     - Above drive 1 (um2)
     - Sized at
   * - buffer and inverter
     - 9,727
     - 55,379
     - mostly repair buffers (``buf`` 46,745, ``clkbuf`` 7,672)
   * - logic
     - 4,927
     - 31,963
     - ``nor2`` 8,168, ``nand3`` 3,976, ``nand2`` 3,666, ``nand4`` 2,137
   * - flop with scan
     - 1,215
     - 2,564
     - ``sdfrtp`` 2,007
   * - flop with scan and enable
     - 265
     - 494
     -
   * - port buffer
     - 149
     - 238
     -
   * - total
     - 16,283
     - 90,638
     -

Nearly every resized cell has more than 1 ns of setup slack, because the
sizes were set for slew and capacitance and not for setup. By the stage
after which each cell took its present size, 62,477 um2 of the 90,638
were sized at the global-route stage (part of (b)), 22,450 um2 by the
placement's repairs (part of (a)), 1,374 um2 at the clock tree stage and
4,337 um2 in the netlist. The part that is not in (a) or (b) is about
5,700 um2 (0.10%). None of the figures in (c) checks slew or capacitance
at the smaller size, so they are upper bounds.

In short, for run final_eco at 48.20%:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Source
     - Recoverable (um2)
     - Of core
   * - (a) placement's kept repair
     - 0 (a repair without it needs 16,200 more)
     - 0
   * - (b) half-limit slew repair, upper bound
     - 52,780
     - 0.94%
   * - (c) sizes with more than 1 ns of slack, outside (a) and (b)
     - about 5,700, upper bound
     - 0.10%
   * - total, upper bound
     - about 58,500
     - 1.04%

Even the upper bound leaves the block at 47.2%, above 47.0%. The
remaining 0.2% must come from elsewhere, for example the taps or the
clock tree, which this note does not examine.

Trials on the flow
------------------

Each trial below ran the flow's own stage at 8 threads (or 3 to 4 threads
in scratch on a copy of run final's tree-stage database) and was judged on
the stage's database with the same area count.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Trial
     - Utilisation
     - Result
   * - Timing-driven placement with its repair kept virtual
       (``GPL_KEEP_OVERFLOW = 0``), run r11's first placement
     - 46.67% after placement (run final 46.30%)
     - The 3_4 repair on the final placement added 5,202 buffers and
       resized 3,211 cells, 21,000 um2 more than the kept repair. Withdrawn,
       as (a) above predicted.
   * - Placement density 0.60 instead of 0.50 (scratch run d60, placement
       only)
     - 46.19% after placement
     - The kept repair fell from 55,125 to 48,664 um2. 6,300 um2 less in
       all; its timing, congestion and later stages were not run, so it is
       not taken up.
   * - Global-route stage without the half-limit slew repair, antenna
       ratio margin 10% instead of 30% (scratch grtA)
     - 47.18% after the stage (run final 48.15%)
     - Setup +0.13 ns and hold +0.04 ns on the stage's estimate. 3,113
       diodes (7,790 um2) against 3,741. The worst slew on the estimate
       is 1.72 ns, at an antenna diode, which the ECO's repair on sign-off's
       parasitics must catch. Taken up: run r11, with the tree's diodes
       too, came to 47.28% after the stage and 47.35% after routing, and
       its ECO found 3,923 slew misses over 0.75 ns on sign-off's
       parasitics of the routed database (runs/r11.rst).
   * - The same with repair_design at a 20% slew margin (scratch grtB)
     - -
     - Stopped with GRT-0116: 30 congestion rounds after the antenna
       repair left overflow.
   * - grtA with the resizer's power recovery after the timing repair,
       the data slew limit held at 0.60 ns while it ran (scratch grtC)
     - 46.96% after the stage
     - The recovery resized 6,750 cells and saved 14,600 um2, but left a
       wire buffer input at 5.66 ns of slew despite the held limit. After
       the antenna diodes the estimate gave setup -0.82 ns and 6.24 ns of
       slew at a diode. Withdrawn.
   * - Downsizing on run r11's routed database with sign-off's
       parasitics at ss (``flow/scripts/downsize_study.tcl``, 1 thread,
       389 s): every cell above its family's smallest size, clock cells,
       port drivers and physical cells left out, one drive step down at a
       time while each output keeps 1 ns of setup slack and no pin of its
       nets goes over 0.60 ns
     - 47.04% (run r11 47.35%)
     - 5,561 of 12,524 candidates took a smaller drive, 17,418 um2. Worst
       setup by report_checks stayed +0.19 ns, pins over 0.75 ns went from
       3,923 to 3,937 (cells beside the ones that the ECO repairs). Hold
       was not judged, and nothing was legalised or routed. Not taken up
       in release 1.1: it belongs in the ECO before its route, on top of
       what the ECO adds.

How it was run
--------------

Every session is ``openroad -no_init -exit`` on the script, with 1 or 2
threads, from run final's results folder (``R`` below) and the installed
kit. The stage comparison took 54 s and 2.3 GB, the slack listing 40 s.

::

  AREA_STAGES="1_synth=$R/1_synth.odb 2_1_floorplan=$R/2_1_floorplan.odb ... \
    6_final=$R/6_final.odb final_eco=<final_eco>/6_final.odb" AREA_CORE=5641516.9
  AREA_TIMING_ODB=$R/6_final.odb AREA_TIMING_SPEF=$R/6_final.spef \
    AREA_SDC=flow/sdc/ddrc_func.sdc AREA_SLACK_THRESHOLDS="0 0.5 1 2" AREA_SLACK_KIND=1 \
    AREA_TIMING_HISTORY="synthesis=$R/1_synth.odb floorplan=$R/2_floorplan.odb \
    place_iop=$R/3_2_place_iop.odb place=$R/3_place.odb cts=$R/4_cts.odb grt=$R/5_1_grt.odb"
  AREA_REPAIR_ODB=$R/3_3_place_gp.odb AREA_REPAIR_BEFORE=$R/3_2_place_iop.odb \
    AREA_REPAIR_PATTERN='^(place|wire)[0-9]+$' AREA_SDC=$R/2_floorplan.sdc \
    AREA_REPAIR_SLEW_MARGIN=0 AREA_REPAIR_FOOTPRINT=1
  AREA_REPAIR_ODB=$R/4_cts.odb AREA_SDC=$R/4_cts.sdc \
    AREA_REPAIR_SLEW_MARGIN=0 AREA_REPAIR_FOOTPRINT=0

The downsizing study ran on run r11's results folder (``R11``) and the
sign-off extraction that ``make signoff-extract`` kept for it:

::

  STUDY_ODB=$R11/6_final.odb STUDY_SDC=$R11/6_final.sdc \
    STUDY_SPEF=build/signoff/extract-r11/parasitics STUDY_MACRO_LIBS="<kit>/*.lib" \
    STUDY_SLACK=1.0 STUDY_SLEW=0.6 STUDY_CORE=5641507 \
    openroad -no_init -threads 1 -exit flow/scripts/downsize_study.tcl

The timing sessions also take ``AREA_CELL_LIB`` (the ss Liberty),
``AREA_MACRO_LIBS`` (the two SRAM views of run final's kit),
``AREA_SET_RC`` (the platform's setRC.tcl) and ``AREA_DONT_USE`` (the
platform's DONT_USE_CELLS). The SDC has not changed since 69b0d7b. The
script stops with a FAIL line on a stage database that does not exist
(seen once with a wrong path) and on a cell output without a timing pin.

Not checked
-----------

* The repair figures of (a) and (b) are on the placement estimate at ss
  alone. The flow's placement stage repairs at ss and ff, and its
  global-route stage on global-route parasitics, which were not rebuilt
  here.
* Nothing was routed, legalised or timed after a trial repair, so no
  figure here is a result that sign-off has judged.
* The downsizing in (c) was tried only as the study in the trials table,
  without hold, legalisation or routing. A trial with the resizer's power
  recovery on the routed database stopped with a segmentation fault in
  the global router's callback (``grt::GlobalRouter::addDirtyNet`` from
  ``swapMaster``), and was dropped.
* The tap distance and the clock tree's cell choice were taken as they
  are.
