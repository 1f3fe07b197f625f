source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] floorplan_geometry.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

proc ddrc_clock_buffer {name x y input output_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DDRC_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x0 [expr {[ddrc_dbu $x] - [$master getWidth] / 2}]
  set y0 [expr {[ddrc_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  lappend ::ddrc_trunk_buffers $inst
  return $output
}

# A segment starts with a buffer at its node and has repeaters at equal
# steps, so every branch of the H has a driver of its own.
proc ddrc_clock_segment {name input x_from x_to y output_name} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::env(DDRC_TRUNK_STEP) - 1e-6)))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x_from + ($x_to - $x_from) * $index / double($count)}]
    set net_name [expr {$index == $count - 1 ? $output_name : "${name}_${index}_out"}]
    set net [ddrc_clock_buffer ${name}_$index $x $y $net $net_name]
  }
  return $net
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

proc ddrc_nearest_column {x} {
  set nearest 0
  for {set column 1} {$column < [llength $::ddrc_column_x]} {incr column} {
    if {abs($x - [lindex $::ddrc_column_x $column]) < abs($x - [lindex $::ddrc_column_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# CLOCK GATE CLONES
# A few gates (the ring's copies, some intake fields) clock registers along
# half the block, and a tree grown from one gate there arrived 3.5 ns after
# the ungated registers. Such a gate is cloned once for each further column
# that its registers reach. A clone shares the enable, test enable and
# clock of the original and is placed at the middle of its registers.
set ::ddrc_column_x $column_x
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *dlclkp* [$master getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [ddrc_sinks $gated] {
    dict lappend groups [ddrc_nearest_column [lindex [ddrc_centre [$iterm getInst]] 0]] $iterm
  }
  if {[dict size $groups] < 2} continue

  set own [ddrc_nearest_column [lindex [ddrc_centre $inst] 0]]
  if {![dict exists $groups $own]} {
    set own [lindex [dict keys $groups] 0]
  }
  dict for {column iterms} $groups {
    if {$column == $own} continue
    set clone [odb::dbInst_create $block $master "[$inst getName]_column$column"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_column$column"]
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
utl::info FLW 952 "Clock gates: $clones clones for registers in other columns."

# CTL_CLK TRUNK
# The pin sits at centre-band height. The feeder starts at the east edge of
# the west end, which leaves two spans of under 1,100 um to mid-length. The
# port's drive sees 250 um of wire, about 60 fF.
set ctl_port [$block findBTerm ctl_clk]
set ctl_net [$ctl_port getNet]
set ctl_sinks [ddrc_sinks $ctl_net]
set entry_x [expr {$core_x0 + $::env(DDRC_WEST_END)}]
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set root [ddrc_clock_segment ctl_clk_feeder $ctl_net $entry_x $middle_x $band_y ctl_clk_root]

# Two levels of the H, from mid-length to the half centres and on to the
# column centres, where the tap buffers are placed.
set west [ddrc_clock_segment ctl_clk_west $root $middle_x $west_x $band_y ctl_clk_west]
set east [ddrc_clock_segment ctl_clk_east $root $middle_x $east_x $band_y ctl_clk_east]
set taps {}
foreach column {0 1 2 3} half [list $west $west $east $east] from [list $west_x $west_x $east_x $east_x] {
  set x [lindex $column_x $column]
  set branch [ddrc_clock_segment ctl_clk_column$column $half $from $x $band_y ctl_clk_column${column}_out]
  lappend taps [ddrc_clock_buffer ctl_clk_tap_buffer_$column $x $band_y $branch ctl_clk_tap_$column]
}

# Each sink goes to the tap of the nearest column.
set moved {0 0 0 0}
foreach iterm $ctl_sinks {
  set nearest [ddrc_nearest_column [lindex [ddrc_centre [$iterm getInst]] 0]]
  $iterm disconnect
  $iterm connect [lindex $taps $nearest]
  lset moved $nearest [expr {[lindex $moved $nearest] + 1}]
}
utl::info FLW 950 "ctl_clk trunk: [llength $::ddrc_trunk_buffers] buffers, sinks per column $moved."

# RING_CLK
# The ring's ungated registers sit in the west end. One entry buffer at the
# pin and a tap at the middle of those registers, grown below like a column.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_sinks [ddrc_sinks $ring_net]
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach iterm $ring_sinks {
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [ddrc_centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
set ring_y [ddrc_um [expr {([[$ring_port getBBox] yMin] + [[$ring_port getBBox] yMax]) / 2}]]
set ring_entry [ddrc_clock_buffer ring_clk_entry [expr {$core_x0 + 5.0}] $ring_y $ring_net ring_clk_entry_out]
set ring_tap [ddrc_clock_buffer ring_clk_tap_buffer [expr {$sum_x / $registers}] \
  [expr {$sum_y / $registers}] $ring_entry ring_clk_tap]
foreach iterm $ring_sinks {
  $iterm disconnect
  $iterm connect $ring_tap
}
lappend taps $ring_tap

# TREE BUILDER NETS
# The builder grows a tree only on the nets it is given: the taps, and the
# gated nets that are large or spread out. A small gated net is driven by
# its gate alone, sized up to drive 4 and moved to the middle of its
# registers. Trees under all the gates gave no better skew and twice as
# many nets under the double-width rule.
set clock_nets {}
foreach net $taps {
  lappend clock_nets [$net getName]
}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gated 0
set direct 0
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
      incr direct
    } else {
      lappend clock_nets [$net getName]
      incr gated
    }
  }
}
utl::info FLW 951 "Tree builder: [llength $taps] taps and $gated gated nets, $direct gates drive their registers alone."
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]

global_connect
