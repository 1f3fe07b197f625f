Leftovers of the clock route in one call
========================================

The clock nets above the leaf buffers are routed in one call of the
detailed router while met1 and met2 are blocked outside windows around the
pins of those nets (the sixth attempt at the clock routing report, recorded
under "Clock nets routed in one call"). What that call leaves behind
decides the next change to the windows. We listed every exception of the
clock routing report, every marker that names one of the 857 nets and every
antenna violation on them, for run s9's final database and for probe p11,
and read the common causes out of the lists.

Listing
-------

``flow/scripts/clock_route_leftovers.tcl`` (with
``flow/scripts/clock_route_leftovers.py`` for the reports) reads a routed
database and any of the reports below. It writes one tab-separated row per
item:

* each met1 or met2 segment of a clock net above the leaves that the clock
  routing report counts as an exception (longer than the 2.86 um stub, or
  not within that distance of a pin of its net);
* each marker of a router check report (``detailed_route -output_drc`` or
  ``drt::check_drc``), of sign-off's routing violations and of sign-off's
  LVS shorts that names one of those nets;
* each antenna violation on those nets, from a ``check_antennas`` report,
  or from ``check_antennas`` run in the session where none is given.

For every row it gives the nearest pin of each named net, or for a marker
on one net that pin and the nearest other clock pin, with instance, pin and
master; the distance between the two pins; whether they belong to one cell,
to cells in one row (abutting, or so many 0.46 um sites apart) or to cells
in adjacent rows; the windows that lie over the item, whose pin they
belong to and whether they are pad-shifted; whether windows over it meet
(overlap, or lie less than the 0.1 um cut apart) and so are parted; and the
distance to the nearest met3 grid pad. The log also counts, over the whole
design, the pairs of clock cells whose windows meet, by the gap between
the cells.

The windows are recomputed with ``ddrc_pin_window`` of
flow/scripts/clock_route.tcl. They depend on the preferred access points
that a database holds, so they are read from the database that the clock
route itself read or wrote (``LEFTOVERS_WINDOWS_ODB``), and compared with
the route's own windows file where one is given:

* Run s9's 6_final.odb holds no preferred access point on 3206 of the 3208
  clock pins, so there every window would fall back to the pin and 1.0 um
  around it. Recomputed on eco_clock_routed.odb (the ECO's first session,
  after the clock route), all 3208 windows equal those of the route's
  pins_0.txt.
* Probe p11 started from run s8's eco_clock_routed.odb, on which 3172 of
  the 3208 clock pins hold no preferred access point. Its windows were
  therefore mostly the whole pin and 1.0 um around it, not the access-point
  windows of run s9. Recomputed on that database, all 3208 equal those of
  the probe's pins_0.txt; recomputed on p11.odb itself, only 36 do.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Meaning
   * - ``LEFTOVERS_ODB``
     - routed database (wires, pins, grid pads)
   * - ``LEFTOVERS_WINDOWS_ODB``
     - database the windows are recomputed from (default: the routed one)
   * - ``LEFTOVERS_WINDOWS``
     - the route's own windows file (``pins_0.txt``), for the comparison
   * - ``LEFTOVERS_PARTING``
     - ``all`` (clock_route.tcl, mode together: every window parted from
       every other) or ``cell`` (one cell's windows unparted, as in p11)
   * - ``LEFTOVERS_ROUTER``
     - router check reports, space-separated
   * - ``LEFTOVERS_ROUTING``, ``LEFTOVERS_SIGNOFF_JSON``,
       ``LEFTOVERS_ANTENNA``
     - sign-off's routing/violations.txt, report.json (LVS shorts) and
       antenna/antenna.rpt
   * - ``LEFTOVERS_TABLE``, ``LEFTOVERS_DIR``, ``LEFTOVERS_THREADS``
     - output table, work folder, thread count (default 2)

Markers that name a window blockage among their sources belong to the
route's call, not to its result, and are counted but not listed. A
``drt::check_drc`` in the route's own session repeats them without naming
the blockage, so a marker of one report at the same place, layer and kind
as a blockage marker of another is counted with them. A report line that
the listing cannot read stops it with an error. It was seen to do so once,
on a copy of run s9's violations.txt with one line in another form
(``not a routing marker``).

Commands, each run with one thread, about 6 s each:

.. code-block:: text

   R=/var/cache/ddrc-s9/flow/results/sky130hd/ddrc/final_eco
   S=/var/cache/ddrc-s9/signoff/ddrc
   LEFTOVERS_DIR=s9 LEFTOVERS_THREADS=1 LEFTOVERS_ODB=$R/6_final.odb \
     LEFTOVERS_WINDOWS_ODB=$R/eco_clock_routed.odb LEFTOVERS_PARTING=all \
     LEFTOVERS_WINDOWS=$R/clock_route_eco/pins_0.txt \
     LEFTOVERS_ROUTING=$S/routing/violations.txt LEFTOVERS_SIGNOFF_JSON=$S/report.json \
     LEFTOVERS_ANTENNA=$S/antenna/antenna.rpt LEFTOVERS_TABLE=s9_leftovers.tsv \
     openroad -no_init -exit flow/scripts/clock_route_leftovers.tcl

   P=/var/cache/ddrc-scratch/s9
   LEFTOVERS_DIR=p11 LEFTOVERS_THREADS=1 LEFTOVERS_ODB=$P/p11.odb \
     LEFTOVERS_WINDOWS_ODB=/var/cache/ddrc-s8/flow/results/sky130hd/ddrc/final_eco/eco_clock_routed.odb \
     LEFTOVERS_PARTING=cell LEFTOVERS_WINDOWS=$P/clock_route_p11/pins_0.txt \
     LEFTOVERS_ROUTER="$P/clock_route_p11/route_drc_0.rpt $P/p11_check.rpt" \
     LEFTOVERS_TABLE=p11_leftovers.tsv \
     openroad -no_init -exit flow/scripts/clock_route_leftovers.tcl

Run s9
------

Lines from the listing's log:

.. code-block:: text

   Windows: 3208 of 3208 equal to one in .../final_eco/clock_route_eco/pins_0.txt
   Items: 5 exception segments, 36 markers naming a clock net above the leaves, 4 antenna violations on those nets
   Not listed: 0 markers against the windows' blockages, 0 markers naming no clock net above the leaves, 4 LVS shorts that the report does not name
   Cells whose windows meet, adjacent rows: 132 pairs, widest gap 2.76 um (6.0 sites)
   Cells whose windows meet, same row: 200 pairs, widest gap 2.76 um (6.0 sites)

Rows 1 to 5 are the exceptions, 6 to 36 sign-off's 31 routing markers, 37
to 41 the five LVS shorts that sign-off's summary names (placed at the
routing short between the same two nets, with sign-off's probe pins in the
note), and 42 to 45 the antenna violations. Pins are in the form
instance/pin (master, without the library prefix).

.. list-table::
   :header-rows: 1

   * - Row
     - Kind
     - Layer
     - Place (um)
     - Nets
     - Pin A
     - Pin B
     - Pins apart (um)
     - Cells
     - Windows over it
     - Windows that meet
     - Grid pad (um)
     - Note
   * - 1
     - exception
     - met2
     - 1828.27, 39.44
     - ctl_clk_south_1_level_196_out
     - ctl_clk_south_1_leaf_1104/A (clkbuf_8)
     - u_ring/u_payload_gate/u_gate_leaf_1312/A (clkbuf_8)
     - 4.75
     - same row, abutting
     - u_ring/u_payload_gate/u_gate_leaf_1312/A (other net)
     - none meet
     - 0.79
     - 0.82 um, off the net's pins
   * - 2
     - exception
     - met2
     - 1827.58, 39.78
     - ctl_clk_south_1_level_196_out
     - ctl_clk_south_1_leaf_1104/A (clkbuf_8)
     - u_ring/u_chain_gate/u_gate_copy83/GCLK (sdlclkp_4)
     - 5.23
     - same row, 5.06 um (11.0 sites) apart
     - u_ring/u_payload_gate/u_gate_leaf_1312/A (other net), u_ring/u_chain_gate/u_gate_copy83/GCLK (other net)
     - two cells' parted
     - 0.79
     - 1.52 um, off the net's pins
   * - 3
     - exception
     - met2
     - 1118.72, 41.82
     - ring_clk_centre_net_0
     - ring_clk_group_0_south_1/A (clkinv_4)
     - u_ring/u_shadow_gate/u_gate_copy1/CLK (sdlclkp_4)
     - 104.21
     - adjacent rows, 98.90 um (215.0 sites) apart
     - u_ring/u_shadow_gate/u_gate_copy1/CLK (pad-shifted) (other net)
     - none meet
     - 3.15
     - 0.60 um, off the net's pins
   * - 4
     - exception
     - met2
     - 1118.95, 42.16
     - ring_clk_centre_net_0
     - ring_clk_group_0_south_1/A (clkinv_4)
     - u_ring/u_shadow_gate/u_gate_copy1/CLK (sdlclkp_4)
     - 104.21
     - adjacent rows, 98.90 um (215.0 sites) apart
     - u_ring/u_shadow_gate/u_gate_copy1/CLK (pad-shifted) (other net)
     - none meet
     - 3.15
     - 0.82 um, off the net's pins
   * - 5
     - exception
     - met2
     - 1119.41, 42.50
     - ring_clk_centre_net_0
     - ring_clk_group_0_south_1/A (clkinv_4)
     - u_ring/u_shadow_gate/u_gate_copy1/CLK (sdlclkp_4)
     - 104.21
     - adjacent rows, 98.90 um (215.0 sites) apart
     - u_ring/u_shadow_gate/u_gate_copy1/CLK (pad-shifted) (other net), u_ring/u_shadow_gate/u_gate_copy1/GCLK (pad-shifted) (other net)
     - one cell's parted
     - 2.58
     - 1.06 um, off the net's pins
   * - 6
     - Metal Spacing, routing
     - met2
     - 1651.28, 506.15
     - VSS, u_ring/u_shadow_gate/u_gate_copy12_delay225_delay265_out
     - u_ring/u_shadow_gate/u_gate_copy12_delay225_delay265/X (clkbuf_2)
     - u_ring/u_shadow_gate/u_gate_copy12_delay225_delay265/A (clkbuf_2)
     - 0.26
     - same cell
     - u_ring/u_shadow_gate/u_gate_copy12_delay225_delay265/A (pad-shifted) (other net), u_ring/u_shadow_gate/u_gate_copy12_delay225_delay265/X (pad-shifted)
     - one cell's parted
     - 0.07
     - -
   * - 7
     - Metal Spacing, routing
     - met2
     - 2845.30, 599.76
     - ctl_clk_band_2_level_160_delay118_out, ctl_clk_group_2_band_20_out
     - ctl_clk_band_2_level_160_delay118/X (clkbuf_2)
     - ctl_clk_band_2_level_160_delay118/A (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_160_delay118/A (pad-shifted), ctl_clk_band_2_level_160_delay118/X (pad-shifted)
     - one cell's parted
     - 1.21
     - -
   * - 8
     - Metal Spacing, routing
     - met2
     - 2845.33, 599.76
     - ctl_clk_band_2_level_160_delay118_out, ctl_clk_group_2_band_20_out
     - ctl_clk_band_2_level_160_delay118/X (clkbuf_2)
     - ctl_clk_band_2_level_160_delay118/A (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_160_delay118/A (pad-shifted), ctl_clk_band_2_level_160_delay118/X (pad-shifted)
     - one cell's parted
     - 1.2
     - -
   * - 9
     - Metal Spacing, routing
     - met2
     - 1453.56, 517.92
     - ring_clk_group_1_band_7_out
     - u_ring/u_shadow_gate/u_gate_copy7_delay217/A (clkbuf_2)
     - u_ring/u_shadow_gate/u_gate_copy7_delay217/X (clkbuf_2)
     - 0.26
     - same cell
     - u_ring/u_shadow_gate/u_gate_copy7_delay217/A, u_ring/u_shadow_gate/u_gate_copy7_delay217/X (other net)
     - one cell's parted
     - 4.47
     - -
   * - 10
     - Metal Spacing, routing
     - met1
     - 2845.33, 599.76
     - ctl_clk_band_2_level_160_delay118_out, ctl_clk_group_2_band_20_out
     - ctl_clk_band_2_level_160_delay118/X (clkbuf_2)
     - ctl_clk_band_2_level_160_delay118/A (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_160_delay118/A (pad-shifted), ctl_clk_band_2_level_160_delay118/X (pad-shifted)
     - one cell's parted
     - 1.2
     - -
   * - 11
     - Metal Spacing, routing
     - met1
     - 4098.57, 588.37
     - ctl_clk_band_3_level_108_delay72_out
     - ctl_clk_band_3_level_108_delay72/X (clkbuf_2)
     - ctl_clk_band_3_level_108/A (clkbuf_16)
     - 0.20
     - same row, abutting
     - ANTENNA_1554/DIODE (pad-shifted) (other net), ctl_clk_band_3_level_108_delay72/A (pad-shifted) (other net), ctl_clk_band_3_level_108/A, ctl_clk_band_3_level_108_delay72/X
     - one cell's parted, two cells' parted
     - 3.17
     - -
   * - 12
     - Metal Spacing, routing
     - met1
     - 1737.34, 686.79
     - ctl_clk_group_1_band_40_out
     - ctl_clk_band_1_level_25_delay11/A (clkbuf_2)
     - ctl_clk_band_1_level_25_delay11/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_1_level_25_delay11/A, ctl_clk_band_1_level_25_delay11/X (other net)
     - one cell's parted
     - 3.26
     - -
   * - 13
     - Metal Spacing, routing
     - met1
     - 1963.66, 669.81
     - ctl_clk_group_1_band_46_out
     - ctl_clk_band_1_level_28_delay24/A (clkbuf_2)
     - ctl_clk_band_1_level_28_delay24/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_1_level_28_delay24/A, ctl_clk_band_1_level_28_delay24/X (other net)
     - one cell's parted
     - 1.87
     - -
   * - 14
     - Metal Spacing, routing
     - met1
     - 2375.77, 784.23
     - ctl_clk_group_2_band_16_out
     - ctl_clk_band_2_level_149_delay110/A (clkbuf_2)
     - ctl_clk_band_2_level_149_delay110/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_149_delay110/A, ctl_clk_band_2_level_149_delay110/X (other net)
     - one cell's parted
     - 4.05
     - -
   * - 15
     - Metal Spacing, routing
     - met1
     - 2840.42, 691.91
     - ctl_clk_group_2_band_20_out
     - ctl_clk_band_2_level_165_delay119/A (clkbuf_2)
     - ctl_clk_band_2_level_165_delay119/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_165_delay119/A, ctl_clk_band_2_level_165_delay119/X (other net)
     - one cell's parted
     - 5.12
     - -
   * - 16
     - Metal Spacing, routing
     - met1
     - 3006.33, 637.15
     - ctl_clk_group_2_band_24_out, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (clkbuf_2)
     - 0.26
     - same cell
     - ANTENNA_1576/DIODE (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (pad-shifted)
     - one cell's parted, two cells' parted
     - 2.03
     - -
   * - 17
     - Metal Spacing, routing
     - met1
     - 3005.87, 637.50
     - ctl_clk_group_2_band_24_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (clkbuf_2)
     - 0.26
     - same cell
     - ANTENNA_1576/DIODE (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (pad-shifted) (other net)
     - one cell's parted, two cells' parted
     - 2.58
     - -
   * - 18
     - Metal Spacing, routing
     - met1
     - 3005.88, 637.50
     - ctl_clk_group_2_band_24_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (clkbuf_2)
     - 0.26
     - same cell
     - ANTENNA_1576/DIODE (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (pad-shifted) (other net)
     - one cell's parted, two cells' parted
     - 2.57
     - -
   * - 19
     - Metal Spacing, routing
     - met1
     - 3035.21, 768.39
     - ctl_clk_group_2_band_25_out, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/X (clkbuf_2)
     - 0.26
     - same cell
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/A (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/X (pad-shifted)
     - one cell's parted
     - 1.21
     - -
   * - 20
     - Metal Spacing, routing
     - met1
     - 3460.04, 577.67
     - ctl_clk_group_2_band_28_out
     - ctl_clk_band_2_level_184_delay133/A (clkbuf_2)
     - ctl_clk_band_2_level_184_delay133/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_184_delay133/A, ctl_clk_band_2_level_184_delay133/X (other net)
     - one cell's parted
     - 2.8
     - -
   * - 21
     - Metal Spacing, routing
     - met1
     - 2948.01, 39.25
     - ctl_clk_group_2_south_113_out
     - ctl_clk_south_2_level_210_delay146/A (clkbuf_2)
     - ctl_clk_south_2_level_210_delay146/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_south_2_level_210_delay146/A, ctl_clk_south_2_level_210_delay146/X (other net)
     - one cell's parted
     - 6.09
     - -
   * - 22
     - Metal Spacing, routing
     - met1
     - 3646.34, 555.91
     - ctl_clk_group_3_band_3_out
     - ctl_clk_band_3_level_91_delay58/A (clkbuf_2)
     - ctl_clk_band_3_level_91_delay58/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_3_level_91_delay58/A, ctl_clk_band_3_level_91_delay58/X (other net)
     - one cell's parted
     - 1.53
     - -
   * - 23
     - Metal Spacing, routing
     - met1
     - 4033.20, 1246.45
     - ctl_clk_group_3_north_99_out
     - ctl_clk_north_3_level_143_delay104/A (clkbuf_2)
     - ctl_clk_north_3_level_143_delay104/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_north_3_level_143_delay104/A, ctl_clk_north_3_level_143_delay104/X (other net)
     - one cell's parted
     - 5.87
     - -
   * - 24
     - Metal Spacing, routing
     - met1
     - 1741.79, 534.47
     - ring_clk_group_1_band_9_out
     - u_ring/u_payload_gate/u_gate_copy48_delay226_delay268/A (clkbuf_2)
     - u_ring/u_payload_gate/u_gate_copy48_delay226_delay268/X (clkbuf_2)
     - 0.26
     - same cell
     - ANTENNA_1594/DIODE, u_ring/u_payload_gate/u_gate_copy48_delay226_delay268/A, u_ring/u_payload_gate/u_gate_copy48_delay226_delay268/X (other net)
     - one cell's parted, two cells' parted
     - 4.66
     - -
   * - 25
     - Metal Spacing, routing
     - met3
     - 1759.71, 761.50
     - VSS, ctl_clk_group_1_band_40_out
     - ctl_clk_band_1_level_26_delay9/A (clkbuf_2)
     - ctl_clk_band_1_level_26_delay9/X (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_1_level_26_delay9/A (pad-shifted), ctl_clk_band_1_level_26_delay9/X (pad-shifted) (other net)
     - one cell's parted
     - 0.14
     - -
   * - 26
     - Short, routing
     - met1
     - 2845.33, 599.59
     - ctl_clk_band_2_level_160_delay118_out, ctl_clk_group_2_band_20_out
     - ctl_clk_band_2_level_160_delay118/X (clkbuf_2)
     - ctl_clk_band_2_level_160_delay118/A (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_160_delay118/A (pad-shifted), ctl_clk_band_2_level_160_delay118/X (pad-shifted)
     - one cell's parted
     - 1.03
     - -
   * - 27
     - Short, routing
     - met1
     - 1595.97, 773.67
     - ctl_clk_group_1_band_38_out, u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12_out
     - u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/A (clkbuf_2)
     - u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/X (clkbuf_2)
     - 0.26
     - same cell
     - u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/A (pad-shifted), u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/X (pad-shifted)
     - one cell's parted
     - 1.47
     - -
   * - 28
     - Short, routing
     - met1
     - 3035.26, 768.23
     - ctl_clk_group_2_band_25_out, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/X (clkbuf_2)
     - 0.26
     - same cell
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/A (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/X (pad-shifted)
     - one cell's parted
     - 1.04
     - -
   * - 29
     - Short, routing
     - met1
     - 1823.67, 33.83
     - ring_clk_group_1_south_5_out, u_ring/u_chain_gate/u_gate_copy83_delay263_out
     - u_ring/u_chain_gate/u_gate_copy83_delay263/A (clkbuf_2)
     - u_ring/u_chain_gate/u_gate_copy83_delay263/X (clkbuf_2)
     - 0.26
     - same cell
     - u_ring/u_chain_gate/u_gate_copy83_delay263/A, u_ring/u_chain_gate/u_gate_copy83_delay263/X
     - one cell's parted
     - 4.26
     - -
   * - 30
     - Short, routing
     - met1
     - 1651.17, 39.27
     - ring_clk_group_1_south_5_out, u_ring/u_shadow_gate/u_gate_copy9_delay209_out
     - u_ring/u_shadow_gate/u_gate_copy9_delay209/A (clkbuf_2)
     - u_ring/u_shadow_gate/u_gate_copy9_delay209/X (clkbuf_2)
     - 0.26
     - same cell
     - u_ring/u_shadow_gate/u_gate_copy9_delay209/A (pad-shifted), u_ring/u_shadow_gate/u_gate_copy9_delay209/X (pad-shifted)
     - one cell's parted
     - 1.03
     - -
   * - 31
     - Short, routing
     - met1
     - 2490.67, 50.15
     - ring_clk_group_2_south_15_out, u_ring/payload_clk_copy65
     - u_ring/u_payload_gate/u_gate_copy65/CLK (sdlclkp_4)
     - u_ring/u_payload_gate/u_gate_copy65/GCLK (sdlclkp_4)
     - 0.43
     - same cell
     - u_ring/u_payload_gate/u_gate_copy65/CLK, u_ring/u_payload_gate/u_gate_copy65/GCLK (pad-shifted)
     - one cell's parted
     - 2.22
     - -
   * - 32
     - Short, routing
     - met1
     - 4091.01, 507.11
     - u_return_buffer/g_slice[3].u_sram/capture_clk_copy8, u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8_delay68_out
     - u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/GCLK (sdlclkp_4)
     - u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/CLK (sdlclkp_4)
     - 0.43
     - same cell
     - u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/CLK, u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/GCLK (pad-shifted)
     - one cell's parted
     - 3.07
     - -
   * - 33
     - Short, routing
     - met1
     - 1649.33, 33.83
     - u_ring/chain_clk_copy78, u_ring/u_chain_gate/u_gate_copy78_delay199_out
     - u_ring/u_chain_gate/u_gate_copy78/GCLK (sdlclkp_4)
     - u_ring/u_chain_gate/u_gate_copy78/CLK (sdlclkp_4)
     - 0.43
     - same cell
     - u_ring/u_chain_gate/u_gate_copy78/CLK, u_ring/u_chain_gate/u_gate_copy78/GCLK (pad-shifted)
     - one cell's parted
     - 2.22
     - -
   * - 34
     - Short, routing
     - met1
     - 1621.73, 517.99
     - u_ring/chain_clk_copy81, u_ring/u_chain_gate/u_gate_copy81_delay223_out
     - u_ring/u_chain_gate/u_gate_copy81/GCLK (sdlclkp_4)
     - u_ring/u_chain_gate/u_gate_copy81/CLK (sdlclkp_4)
     - 0.43
     - same cell
     - u_ring/u_chain_gate/u_gate_copy81/CLK, u_ring/u_chain_gate/u_gate_copy81/GCLK (pad-shifted)
     - one cell's parted
     - 2.64
     - -
   * - 35
     - Short, routing
     - met3
     - 3005.99, 638.18
     - ctl_clk_group_2_band_24_out, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (clkbuf_2)
     - 0.26
     - same cell
     - ANTENNA_1576/DIODE (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (pad-shifted)
     - one cell's parted, two cells' parted
     - 2.78
     - -
   * - 36
     - Cut Spacing, routing
     - mcon
     - 3005.88, 637.50
     - ctl_clk_group_2_band_24_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (clkbuf_2)
     - 0.26
     - same cell
     - ANTENNA_1576/DIODE (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (pad-shifted) (other net)
     - one cell's parted, two cells' parted
     - 2.57
     - -
   * - 37
     - LVS short
     - met1
     - 1595.97, 773.67
     - ctl_clk_group_1_band_38_out, u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12_out
     - u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/A (clkbuf_2)
     - u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/X (clkbuf_2)
     - 0.26
     - same cell
     - u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/A (pad-shifted), u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate_delay12/X (pad-shifted)
     - one cell's parted
     - 1.47
     - u_return_buffer/g_response_slice[1].u_other_gate/u_gate/CLK 1612.76 790.16; u_return_buffer/g_slice[1].u_sram/u_capture_gate/u_gate/CLK 1602.18 773.84
   * - 38
     - LVS short
     - met1
     - 3035.26, 768.23
     - ctl_clk_group_2_band_25_out, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/A (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/X (clkbuf_2)
     - 0.26
     - same cell
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/A (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20_delay129/X (pad-shifted)
     - one cell's parted
     - 1.04
     - u_write_buffer/g_slice[2].u_sram/u_capture_gate/u_gate_copy3/CLK 3014.38 809.20; u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy20/CLK 3040.60 768.40
   * - 39
     - LVS short
     - met1
     - 4091.01, 507.11
     - u_return_buffer/g_slice[3].u_sram/capture_clk_copy8, u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8_delay68_out
     - u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/GCLK (sdlclkp_4)
     - u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/CLK (sdlclkp_4)
     - 0.43
     - same cell
     - u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/CLK, u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/GCLK (pad-shifted)
     - one cell's parted
     - 3.07
     - u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_leaf_24/A 4073.53 501.84; u_return_buffer/g_slice[3].u_sram/u_capture_gate/u_gate_copy8/CLK 4089.86 507.28
   * - 40
     - LVS short
     - met3
     - 3005.99, 638.18
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127_out, ctl_clk_group_2_band_24_out
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (clkbuf_2)
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A (clkbuf_2)
     - 0.26
     - same cell
     - ANTENNA_1576/DIODE (pad-shifted), u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/A, u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19_delay127/X (pad-shifted)
     - one cell's parted, two cells' parted
     - 2.78
     - u_return_buffer/g_response_slice[2].u_other_gate/u_gate_copy19/CLK 3007.94 635.12; ctl_clk_band_2_level_171/A 3041.52 613.36
   * - 41
     - LVS short
     - met1
     - 2845.33, 599.59
     - ctl_clk_band_2_level_160_delay118_out, ctl_clk_group_2_band_20_out
     - ctl_clk_band_2_level_160_delay118/X (clkbuf_2)
     - ctl_clk_band_2_level_160_delay118/A (clkbuf_2)
     - 0.26
     - same cell
     - ctl_clk_band_2_level_160_delay118/A (pad-shifted), ctl_clk_band_2_level_160_delay118/X (pad-shifted)
     - one cell's parted
     - 1.03
     - ctl_clk_band_2_level_160/A 2848.32 602.48; ctl_clk_group_2_band_20/Y 2816.35 621.52
   * - 42
     - antenna
     - met3
     - 2499.81, 659.42
     - ctl_clk_column_2_net_0
     - ctl_clk_group_2_band_15/A (clkinv_4)
     - -
     - -
     - -
     - -
     - -
     - -
     - ratio 838.21 against 400.00 (Side area)
   * - 43
     - antenna
     - met3
     - 4061.20, 782.17
     - ctl_clk_group_3_band_13_out
     - u_return_buffer/g_response_slice[3].u_other_gate/u_gate_copy16_delay81/A (clkdlybuf4s15_1)
     - -
     - -
     - -
     - -
     - -
     - -
     - ratio 480.15 against 400.00 (Side area)
   * - 44
     - antenna
     - met3
     - 2993.82, 608.25
     - ctl_clk_group_2_band_21_out
     - u_return_buffer/g_slice[2].u_sram/u_capture_gate/u_gate_copy10_delay114/A (clkbuf_2)
     - -
     - -
     - -
     - -
     - -
     - -
     - ratio 566.31 against 400.00 (Side area)
   * - 45
     - antenna
     - met3
     - 631.26, 1250.16
     - ctl_clk_group_0_north_90_out
     - ctl_clk_north_0_level_134_delay168/A (clkbuf_2)
     - -
     - -
     - -
     - -
     - -
     - -
     - ratio 443.87 against 400.00 (Side area)

Probe p11
---------

Lines from the listing's log:

.. code-block:: text

   Windows: 3208 recomputed, 3172 pins without a preferred access point
   Windows: 3208 of 3208 equal to one in /var/cache/ddrc-scratch/s9/clock_route_p11/pins_0.txt
   Items: 2 exception segments, 4 markers naming a clock net above the leaves, 2 antenna violations on those nets
   Not listed: 185 markers against the windows' blockages, 0 markers naming no clock net above the leaves, 0 LVS shorts that the report does not name
   Cells whose windows meet, adjacent rows: 275 pairs, widest gap 1.84 um (4.0 sites)
   Cells whose windows meet, same row: 233 pairs, widest gap 1.84 um (4.0 sites)

Rows 3 to 5 come from the route's report, row 6 from the check in the same
session (its other marker against VSS is row 3 again). The antenna rows
come from ``check_antennas`` on p11.odb in the listing's session (2 net
violations).

.. list-table::
   :header-rows: 1

   * - Row
     - Kind
     - Layer
     - Place (um)
     - Nets
     - Pin A
     - Pin B
     - Pins apart (um)
     - Cells
     - Windows over it
     - Windows that meet
     - Grid pad (um)
     - Note
   * - 1
     - exception
     - met2
     - 3016.45, 809.20
     - u_write_buffer/g_slice[2].u_sram/capture_clk_copy3
     - u_write_buffer/g_slice[2].u_sram/u_capture_gate/u_gate_copy3/GCLK (sdlclkp_4)
     - u_write_buffer/g_slice[2].u_sram/u_capture_gate/u_gate_copy3/CLK (sdlclkp_4)
     - 0.43
     - same cell
     - u_write_buffer/g_slice[2].u_sram/u_capture_gate/u_gate_copy3/CLK (no access point) (other net), u_write_buffer/g_slice[2].u_sram/u_capture_gate/u_gate_copy3/GCLK (no access point)
     - one cell's unparted
     - 5.35
     - 3.54 um
   * - 2
     - exception
     - met1
     - 1221.08, 218.45
     - ctl_clk_south_1_level_192_delay136_out
     - ctl_clk_south_1_level_192/A (clkbuf_16)
     - ctl_clk_south_1_level_192/X (clkbuf_16)
     - 1.88
     - same cell
     - ANTENNA_1579/DIODE (no access point) (other net), ctl_clk_south_1_level_192/A (no access point), ctl_clk_south_1_level_192/X (no access point) (other net)
     - one cell's unparted, two cells' parted
     - 1.17
     - 2.89 um
   * - 3
     - Metal Spacing, route
     - met3
     - 3822.36, 1234.92
     - VSS, ctl_clk_sram_1186_stage_delay101_out
     - ctl_clk_sram_1186_stage_delay101/X (clkdlybuf4s15_1)
     - ANTENNA_1563/DIODE (diode_2)
     - 0.17
     - same row, abutting
     - ANTENNA_1563/DIODE (no access point) (other net), ctl_clk_sram_1186_stage_delay101/X (no access point)
     - two cells' parted
     - 0.0
     - -
   * - 4
     - Metal Spacing, route
     - met3
     - 1530.78, 35.80
     - VDD, u_ring/payload_clk_copy38
     - u_ring/u_payload_gate/u_gate_leaf_1286/A (clkbuf_8)
     - u_ring/u_shadow_gate/u_gate_copy8_delay203/A (clkbuf_2)
     - 4.41
     - adjacent rows, 0.92 um overlap along the row
     - u_ring/u_payload_gate/u_gate_leaf_1286/A (no access point)
     - none meet
     - 0.0
     - -
   * - 5
     - Metal Spacing, route
     - met3
     - 606.15, 802.30
     - VDD, u_return_buffer/g_response_slice[0].u_other_gate/u_gate_copy23_delay45_out
     - u_return_buffer/g_response_slice[0].u_other_gate/u_gate_copy23/CLK (sdlclkp_4)
     - u_return_buffer/g_response_slice[0].u_other_gate/u_gate_copy23/GCLK (sdlclkp_4)
     - 0.43
     - same cell
     - u_return_buffer/g_response_slice[0].u_other_gate/u_gate_copy23/GCLK (no access point) (other net)
     - none meet
     - 0.0
     - -
   * - 6
     - NS Metal, check
     - li1
     - 488.27, 577.56
     - ctl_clk_band_0_level_62_out
     - ctl_clk_band_0_level_62/X (clkbuf_16)
     - -
     - -
     - -
     - ctl_clk_band_0_level_62/X (no access point)
     - none meet
     - 2.46
     - -
   * - 7
     - antenna
     - met3
     - 4061.20, 782.17
     - ctl_clk_group_3_band_13_out
     - u_return_buffer/g_response_slice[3].u_other_gate/u_gate_copy16_delay81/A (clkdlybuf4s15_1)
     - -
     - -
     - -
     - -
     - -
     - -
     - ratio 400.83 against 400.00 (Side area)
   * - 8
     - antenna
     - met3
     - 1911.01, 817.18
     - ctl_clk_column_1_north_net_1
     - ctl_clk_group_1_north_86/A (clkinv_4)
     - -
     - -
     - -
     - -
     - -
     - -
     - ratio 702.15 against 400.00 (Side area)

Causes
------

In run s9, 30 of the 31 routing markers and all five named LVS shorts lie
between the two pins of one cell, whose windows mode together parts with a
0.1 um cut because they overlap:

* 26 at a clkbuf_2 delay cell of the tree (``*_delayNN``), between its A
  and X pins, 0.26 um apart: 11 shorts or spacing markers between the input
  and output nets, 13 spacing markers (one of them mcon) on one net beside
  the cell's other pin, and the 2 markers against VSS (met2 and met3, 0.07 and
  0.14 um from a grid pad).
* 4 met1 shorts at an sdlclkp_4 clock gate, between CLK and GCLK, 0.43 um
  apart.

The remaining marker (row 11) lies between a delay cell's X and the
clkbuf_16 input that it drives on the same row, the cells abutting and
their windows meeting. 20 of the 31 markers have a pad-shifted window over
them (one that runs 2.4 um to the side away from a grid pad). A run of the
listing on the route's own report of that call (route_drc_0.rpt on
eco_clock_routed.odb, not tabled) agrees: of its 37
markers without a blockage, 36 lie at one cell's two pins and 1 at two
abutting cells.

The 5 exception segments of run s9 are short met2 jogs through windows of
other nets: on ``ctl_clk_south_1_level_196_out`` through the window of an
abutting cell's input, and on ``ring_clk_centre_net_0`` through the
pad-shifted CLK and GCLK windows of a clock gate 104 um from the net's own
nearest pin. The 4 antenna violations are met3 side-area ratios at the
input of small cells (clkinv_4, two clkbuf_2 and a clkdlybuf4s15_1).

In probe p11 the windows of one cell stay unparted, and no marker between
the two pins of one cell is left. Both exceptions now run through that
unparted window from one pin to the other of the same cell: 3.54 um of
met2 from an sdlclkp_4's GCLK to its CLK, and 2.89 um of met1 from a
clkbuf_16's A to its X (with a diode's window over it). The three met3
spacing markers against VDD or VSS lie on a grid pad (0.0 um), one of them
at a delay cell whose abutting diode's window meets its own. These windows
were mostly the whole pin and 1.0 um around it (see above), so p11 differs
from run s9 in the windows' shape as well as in their parting.

So the main cause is the parting of one cell's input and output windows,
which no cell spacing can remove, and unparting them lets a met1 or met2
wire join the two windows beyond the stub. A window shared by one cell's
pins would have to be cut into stub-length pieces as one window.

Between different cells, the tables show windows meeting only at abutting
cells and at one pair 4 sites (1.84 um) apart, so a spacing of 5 sites
(2.30 um) between clock cells would part every pair in the tables. Over the
whole design more pairs meet: in run s9's windows at gaps up to 6 sites
(2.76 um), where a pad-shifted window reaches 2.4 um past its access point,
so 7 sites (3.22 um) would be needed; in p11's windows up to 4 sites. Cells
in adjacent rows meet too (132 pairs in run s9's windows, 122 of them
overlapping along the row; 275 in p11's), although no row of the tables
comes from such a pair. A spacing along the row therefore does not keep
vertical neighbours apart.

Not classified
--------------

* 4 of sign-off's 9 LVS shorts, which its summary does not name. The
  routing shorts of rows 29 to 31, 33 and 34 are between net pairs that the
  named five do not contain, and two of them share a net, so they are
  likely the four, but that was not checked.
* Sign-off's 23 DRC markers (m1.2, m2.2, m3.2, ct.2), whose report names no
  net. Sign-off places them at the routing markers.
* In p11, the 185 markers against the windows' blockages, and a check of
  p11.odb in a fresh session, which was not run. The probe's check ran in
  the route's session, and 185 of its 187 markers repeat the route's
  markers against the blockages.
* The windows of run s9 come from eco_clock_routed.odb, not from the final
  database. The clock nets were held from that database on and are put
  back only where their wires are unchanged (``ddrc_release_clock_nets``),
  and the listing found every clock pin of the final database at the same
  place there.
