source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] floorplan_geometry.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

# A net never takes its driver's name, since a netlist reader cannot hold a
# wire and a cell of one name.
proc ddrc_clock_cell {name master_name x y input output_name} {
  if {$output_name eq $name} {
    set output_name ${name}_out
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  ddrc_place_firm $inst [expr {[ddrc_dbu $x] - [$master getWidth] / 2}] [ddrc_dbu $y]
  lappend ::ddrc_trunk_buffers $inst
  return $output
}

# Trunk cells are fixed on legal sites, since the builder moves the driver
# of each net it is given to the root of its tree. A cell keeps two sites
# from fixed cells (taps, other trunk cells) and moves along its row, then
# to the rows above and below, until it is free. The detailed placer then
# moves the logic out of its way.
proc ddrc_fixed_sites {} {
  set sites [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend sites [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $sites
}

proc ddrc_place_firm {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
      lappend rows [list [expr {abs([$box yMin] + [$box yMax] - 2 * $y)}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set margin [expr {2 * $site}]
    set used [expr {[dict exists $::ddrc_trunk_sites [$box yMin]] ? [dict get $::ddrc_trunk_sites [$box yMin]] : {}}]
    set start [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 15 -15 20 -20 25 -25 30 -30} {
      set left [expr {$start + $step * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set free 1
      foreach interval $used {
        lassign $interval from to
        if {$left < $to + $margin && $left + $width + $margin > $from} {
          set free 0
          break
        }
      }
      if {!$free} continue
      dict lappend ::ddrc_trunk_sites [$box yMin] [list $left [expr {$left + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 953 "No row for trunk cell [$inst getName]."
}

proc ddrc_clock_buffer {name x y input output_name} {
  return [ddrc_clock_cell $name $::env(DDRC_TRUNK_BUFFER) $x $y $input $output_name]
}

# An inverter of the ctl_clk trunk sits at the start of the wire that it
# drives, so every branch has a driver of its own.
proc ddrc_clock_inverter {name x y input output_name} {
  return [ddrc_clock_cell $name $::env(DDRC_TRUNK_INVERTER) $x $y $input $output_name]
}

proc ddrc_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ddrc_centre {inst} {
  set box [$inst getBBox]
  return [list [ddrc_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ddrc_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set ::ddrc_trunk_buffers {}
set ::ddrc_trunk_sites [ddrc_fixed_sites]

# COLUMNS AND CENTRE BAND
set block [ord::get_db_block]
set return_slices [ddrc_macros $::ddrc_return_macro]
set write_slices [ddrc_macros $::ddrc_write_macro]
set column_x {}
foreach inst $return_slices {
  lappend column_x [lindex [ddrc_centre $inst] 0]
}
set band_y [expr {([ddrc_um [[[lindex $return_slices 0] getBBox] yMax]] + [ddrc_um [[[lindex $write_slices 0] getBBox] yMin]]) / 2.0}]
set core_x0 [ddrc_um [[$block getCoreArea] xMin]]

proc ddrc_nearest_quarter {x} {
  set nearest 0
  for {set quarter 1} {$quarter < [llength $::ddrc_quarter_x]} {incr quarter} {
    if {abs($x - [lindex $::ddrc_quarter_x $quarter]) < abs($x - [lindex $::ddrc_quarter_x $nearest])} {
      set nearest $quarter
    }
  }
  return $nearest
}

# CLOCK GATE CLONES
# A few gates (the ring's copies, some intake fields) clock registers along
# half the block, and a tree grown from one gate there arrived 3.5 ns after
# the ungated registers. Such a gate is cloned once for each further
# column quarter that its registers reach, so that no gated net is wider
# than a region. A clone shares the enable, test enable and clock of the
# original and is placed at the middle of its registers.
set quarter [expr {([lindex $column_x 1] - [lindex $column_x 0]) / 4.0}]
set ::ddrc_quarter_x {}
foreach x $column_x {
  lappend ::ddrc_quarter_x [expr {$x - $quarter}] [expr {$x + $quarter}]
}
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *dlclkp* [$master getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [ddrc_sinks $gated] {
    dict lappend groups [ddrc_nearest_quarter [lindex [ddrc_centre [$iterm getInst]] 0]] $iterm
  }
  if {[dict size $groups] < 2} continue

  set own [ddrc_nearest_quarter [lindex [ddrc_centre $inst] 0]]
  if {![dict exists $groups $own]} {
    set own [lindex [dict keys $groups] 0]
  }
  dict for {part iterms} $groups {
    if {$part == $own} continue
    set clone [odb::dbInst_create $block $master "[$inst getName]_quarter$part"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_quarter$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [ddrc_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [ddrc_dbu [expr {$sum_x / [llength $iterms]}]] [ddrc_dbu [expr {$sum_y / [llength $iterms]}]]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 952 "Clock gates: $clones clones for registers in other column quarters."

# SMALL AND FAR GATES
# A gate with at most DDRC_GATE_SINKS registers within DDRC_GATE_SPAN um
# drives them alone, sized up to drive 4 and moved to their middle. Such
# gates get regions of their own, since their registers are reached one
# level earlier than those below a grown gate. So do gates whose registers
# span more than DDRC_FAR_SPAN um, which need the most levels below them.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set ::ddrc_direct_gates [dict create]
set ::ddrc_far_gates [dict create]
set grown_nets {}
foreach port {ctl_clk ring_clk} {
  dict for {net parent} [ddrc_clock_nets $port] {
    set driver [ddrc_output_iterm $net]
    if {$driver eq "NULL" || ![string match *dlclkp* [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [ddrc_sinks $net] {
      lassign [ddrc_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $xs] <= $::env(DDRC_GATE_SINKS) && $span <= $::env(DDRC_GATE_SPAN)} {
      set gate [$driver getInst]
      $gate swapMaster $gate_master
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $gate setLocation [ddrc_dbu $x] [ddrc_dbu $y]
      dict set ::ddrc_direct_gates [$gate getName] 1
    } else {
      lappend grown_nets [$net getName]
      if {$span > $::env(DDRC_FAR_SPAN)} {
        dict set ::ddrc_far_gates [[$driver getInst] getName] 1
      }
    }
  }
}

# The kind of region that a clock sink belongs to.
proc ddrc_sink_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return macros
  }
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    return registers
  }
  if {[dict exists $::ddrc_direct_gates [$inst getName]]} {
    return direct
  }
  if {[dict exists $::ddrc_far_gates [$inst getName]]} {
    return far
  }
  return gates
}

# CTL_CLK TRUNK
# Four inverter levels: two feeder spans from the east edge of the west end
# to mid-length, the two halves of the H and the four columns. clkinv_16
# gives about 0.4 ns a level at ss against 0.55 to 0.65 ns for clkbuf_16
# on the same 1,000 um of wire. The port drives 250 um of wire to the first
# inverter. Regions are driven by buffers, since the flow clones any clock
# inverter that drives registers.
set ctl_port [$block findBTerm ctl_clk]
set ctl_net [$ctl_port getNet]
set ctl_sinks [ddrc_sinks $ctl_net]
set entry_x [expr {$core_x0 + $::env(DDRC_WEST_END)}]
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set core_y0 [ddrc_um [[$block getCoreArea] yMin]]
set core_y1 [ddrc_um [[$block getCoreArea] yMax]]
set south_y [expr {($core_y0 + [ddrc_um [[[lindex $return_slices 0] getBBox] yMin]]) / 2.0}]
set north_y [expr {($core_y1 + [ddrc_um [[[lindex $write_slices 0] getBBox] yMax]]) / 2.0}]

set feeder [ddrc_clock_inverter ctl_clk_feeder_0 $entry_x $band_y $ctl_net ctl_clk_feeder_0]
set root [ddrc_clock_inverter ctl_clk_feeder_1 [expr {($entry_x + $middle_x) / 2.0}] $band_y $feeder ctl_clk_root]

# REGIONS
# Each column drives the two quarters of its band, the two halves of its
# south pin band and its north pin band. A band quarter has separate region
# buffers for registers, grown gates and small gates, and each column one
# for its SRAM clock pins and one for gates whose registers are far apart,
# so that each kind can be delayed on its own after the tree is built. The
# band's region buffers sit at the column centre, which keeps the column's
# own net short. The pin bands are fed straight down and up the channel
# where the column inverter sits (the middle of each half), because the
# router does not detour a net under the clock rule around an SRAM and
# sent such feeds straight across the macros.
set regions {}
foreach side {0 1} {
  set half [ddrc_clock_inverter ctl_clk_half_$side $middle_x $band_y $root ctl_clk_half_$side]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set x [lindex $column_x $column]
    set channel_x [lindex $half_x $side]
    set trunk [ddrc_clock_inverter ctl_clk_column_$column $channel_x $band_y $half ctl_clk_column_$column]
    foreach part {0 1} offset [list -$quarter $quarter] {
      set region_x [expr {$x + $offset}]
      foreach kind {registers gates direct} name {band gates direct} {
        lappend regions [list [ddrc_clock_buffer ctl_clk_${name}_${column}_$part $x $band_y \
          $trunk ctl_clk_${name}_${column}_$part] $region_x $band_y $kind]
      }
      set south_net [ddrc_clock_buffer ctl_clk_south_feed_${column}_$part $channel_x $band_y $trunk \
        ctl_clk_south_feed_${column}_$part]
      lappend regions [list [ddrc_clock_buffer ctl_clk_south_${column}_$part $channel_x $south_y \
        $south_net ctl_clk_south_${column}_$part] $region_x $south_y registers]
    }
    foreach kind {macros far} {
      lappend regions [list [ddrc_clock_buffer ctl_clk_${kind}_$column $x $band_y $trunk ctl_clk_${kind}_$column] \
        $x $band_y $kind]
    }
    set north_net [ddrc_clock_buffer ctl_clk_north_feed_$column $channel_x $band_y $trunk ctl_clk_north_feed_$column]
    lappend regions [list [ddrc_clock_buffer ctl_clk_north_$column $channel_x $north_y \
      $north_net ctl_clk_north_$column] $x $north_y registers]
  }
}

# Each sink goes to the nearest region of its kind by its pin position.
# Clock gates sit in the band only.
set moved [dict create]
foreach iterm $ctl_sinks {
  set box [$iterm getBBox]
  set x [ddrc_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ddrc_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sink_kind [ddrc_sink_kind $iterm]
  set best ""
  set best_distance 1e12
  foreach region $regions {
    lassign $region net region_x region_y kind
    if {$kind ne $sink_kind} continue
    set distance [expr {abs($x - $region_x) + abs($y - $region_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr moved [$best getName]
}
set taps {}
foreach region $regions {
  set net [lindex $region 0]
  if {[dict exists $moved [$net getName]]} {
    lappend taps $net
  }
}

# Region buffers left without sinks are removed, with any feed that then
# drives nothing.
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $::ddrc_trunk_buffers {
    set output [[ddrc_output_iterm_of $inst] getNet]
    if {[llength [ddrc_sinks $output]]} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
  }
  set ::ddrc_trunk_buffers $kept
}
# The flow clones every clock inverter next to each of its loads before the
# tree is built, which would put a copy of each trunk inverter at its
# load. The trunk cells are kept as placed.
foreach inst $::ddrc_trunk_buffers {
  set_dont_touch [sta::find_instance [$inst getName]]
}
utl::info FLW 950 "ctl_clk trunk: [llength $::ddrc_trunk_buffers] cells, [llength $taps] regions with sinks: $moved."

# RING_CLK
# The ring's registers sit in the west end. One entry buffer at the pin
# drives a region buffer for each kind of sink at the middle of the ring's
# registers.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_sinks [ddrc_sinks $ring_net]
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach iterm $ring_sinks {
  if {[ddrc_sink_kind $iterm] ne "registers"} continue
  lassign [ddrc_centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
# With no ungated ring register the regions sit at the middle of the west end.
if {$registers} {
  set ring_x [expr {$sum_x / $registers}]
  set ring_y [expr {$sum_y / $registers}]
} else {
  set ring_x [expr {$core_x0 + $::env(DDRC_WEST_END) / 2.0}]
  set ring_y $band_y
}
set port_y [ddrc_um [expr {([[$ring_port getBBox] yMin] + [[$ring_port getBBox] yMax]) / 2}]]
set ring_entry [ddrc_clock_buffer ring_clk_entry [expr {$core_x0 + 5.0}] $port_y $ring_net ring_clk_entry_out]
set ring_regions [dict create]
foreach iterm $ring_sinks {
  set kind [ddrc_sink_kind $iterm]
  if {![dict exists $ring_regions $kind]} {
    dict set ring_regions $kind [ddrc_clock_buffer ring_clk_$kind $ring_x $ring_y $ring_entry ring_clk_$kind]
  }
  $iterm disconnect
  $iterm connect [dict get $ring_regions $kind]
}
dict for {kind net} $ring_regions {
  lappend taps $net
}

# TREE BUILDER NETS
# The builder grows a tree on every region net and below every grown gate.
set clock_nets {}
foreach net $taps {
  lappend clock_nets [$net getName]
}
set clock_nets [concat $clock_nets $grown_nets]
utl::info FLW 951 "Tree builder: [llength $clock_nets] nets, [dict size $::ddrc_direct_gates] gates drive their registers alone."
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]

global_connect
