source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] floorplan_geometry.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

# A net never takes its driver's name, since a netlist reader cannot hold a
# wire and a cell of one name.
proc ddrc_new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc ddrc_clock_cell {name master_name input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 954 "No cell $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::ddrc_clock_cells $inst
  return $inst
}

# Fixed stages sit on legal sites, two sites clear of other fixed cells
# (taps, other clock cells). A cell moves along its row, then to the rows
# above and below, until it is free. The detailed placer then moves the
# logic out of its way.
proc ddrc_fixed_sites {} {
  set sites [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  set x [expr {[ddrc_dbu $x] - $width / 2}]
  set y [ddrc_dbu $y]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x + $width && $x <= [$box xMax]} {
      lappend rows [list [expr {abs([$box yMin] + [$box yMax] - 2 * $y)}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set margin [expr {2 * $site}]
    set used [expr {[dict exists $::ddrc_fixed [$box yMin]] ? [dict get $::ddrc_fixed [$box yMin]] : {}}]
    set wanted [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set start [expr {[$box xMin] + ($wanted - [$box xMin]) / $site * $site}]
    for {set step 0} {$step < 80} {incr step} {
      set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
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
      dict lappend ::ddrc_fixed [$box yMin] [list $left [expr {$left + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 953 "No row for clock cell [$inst getName]."
}

# Other stages are placed where they belong and legalised with the logic.
proc ddrc_place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[ddrc_dbu $x] - $width / 2}] [ddrc_dbu $y]
  $inst setPlacementStatus PLACED
}

proc ddrc_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ddrc_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ddrc_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ddrc_middle {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Clusters by recursive halving at the median of the wider side, until a
# cluster has at most $count items within a half perimeter of $diameter um.
# Items are {object x y}.
proc ddrc_cluster {items count diameter} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= $diameter} {
    return [list $items]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  if {[llength $items] <= $count} {
    set half [expr {[llength $sorted] / 2}]
  } else {
    # Halves of whole clusters where that is possible, so that the leaves
    # come out full.
    set parts [expr {int(ceil(double([llength $items]) / $count))}]
    set half [expr {($parts / 2) * $count}]
    if {$half == 0 || $half >= [llength $items]} {
      set half [expr {[llength $sorted] / 2}]
    }
  }
  return [concat [ddrc_cluster [lrange $sorted 0 [expr {$half - 1}]] $count $diameter] \
    [ddrc_cluster [lrange $sorted $half end] $count $diameter]]
}

# Leaf buffers for a list of sink pins, on nets driven from $input. Returns
# the leaves as {inst x y}.
proc ddrc_leaves {prefix sinks input} {
  set items [lmap iterm $sinks {concat [list $iterm] [ddrc_pin_xy $iterm]}]
  set leaves {}
  foreach cluster [ddrc_cluster $items $::env(DDRC_LEAF_SINKS) $::env(DDRC_LEAF_DIAMETER)] {
    set name ${prefix}_leaf_[incr ::ddrc_leaf_count]
    set net [ddrc_new_clock_net ${name}_out]
    set leaf [ddrc_clock_cell $name $::env(DDRC_LEAF_BUFFER) $input $net]
    lassign [ddrc_middle $cluster] x y
    ddrc_place_near $leaf $x $y
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [list $leaf $x $y]
  }
  return $leaves
}

proc ddrc_nearest {value candidates} {
  set best 0
  for {set index 1} {$index < [llength $candidates]} {incr index} {
    if {abs($value - [lindex $candidates $index]) < abs($value - [lindex $candidates $best])} {
      set best $index
    }
  }
  return $best
}

# Clock nets are estimated at their double width (half the resistance of a
# minimum met3 wire and about a fifth more capacitance), not at the
# platform's minimum-width met3 values.
set_wire_rc -clock -resistance 7.835e-05 -capacitance 2.58e-04

set ::ddrc_clock_cells {}
set ::ddrc_fixed [ddrc_fixed_sites]
set ::ddrc_leaf_count 0

# COLUMNS, BANDS AND CHANNELS
set block [ord::get_db_block]
set return_slices [ddrc_macros $::ddrc_return_macro]
set write_slices [ddrc_macros $::ddrc_write_macro]
set column_x {}
foreach inst $return_slices {
  set box [$inst getBBox]
  lappend column_x [ddrc_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set return_top [ddrc_um [[[lindex $return_slices 0] getBBox] yMax]]
set write_bottom [ddrc_um [[[lindex $write_slices 0] getBBox] yMin]]
set band_y [expr {($return_top + $write_bottom) / 2.0}]
set core [$block getCoreArea]
set core_x0 [ddrc_um [$core xMin]]
set core_x1 [ddrc_um [$core xMax]]
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]

proc ddrc_band_part {y} {
  if {$y < $::ddrc_return_top} {
    return south
  }
  if {$y > $::ddrc_write_bottom} {
    return north
  }
  return band
}
set ::ddrc_return_top $return_top
set ::ddrc_write_bottom $write_bottom
set ::ddrc_column_x $column_x

# BRANCHES
# Every branch below a clock's trunk has the same stages: a group buffer, a
# middle stage and a leaf. The sinks of $port are split into branches, and
# the group buffers are returned by column and band for the trunk to drive.
proc ddrc_branches {port prefix} {
  set block [ord::get_db_block]
  set column_x $::ddrc_column_x
  set clock_net [[$block findBTerm $port] getNet]
  set gates {}
  set registers {}
  set macro_pins {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $iterm
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers $iterm
    }
  }

  # The middle stage of every branch, as {inst x y}: a clock gate, a level
  # buffer or the matching stage of an SRAM clock pin. Each is fed by a group
  # buffer from its column.
  set middles {}

  # CLOCK GATES AT THEIR GROUPS
  # A gate drives only leaf buffers within DDRC_GATE_DIAMETER um, so each
  # group of nearby leaves gets its own copy of the gate, placed at the
  # group. The copies share the enable, test enable and clock.
  set gate_master [[ord::get_db] findMaster $::env(DDRC_GATE_CELL)]
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} continue
    $gate swapMaster $gate_master
    set leaves [ddrc_leaves [$gate getName] $sinks $gated]
    set groups [ddrc_cluster $leaves $::env(DDRC_GATE_LEAVES) $::env(DDRC_GATE_DIAMETER)]
    set first 1
    foreach group $groups {
      if {$first} {
        set copy $gate
        set net $gated
        set first 0
      } else {
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy[incr copies]"]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [ddrc_new_clock_net "[$gated getName]_copy$copies"]
        [$copy findITerm GCLK] connect $net
        foreach item $group {
          set input [[lindex $item 0] findITerm A]
          $input disconnect
          $input connect $net
        }
      }
      lassign [ddrc_middle $group] x y
      ddrc_place_near $copy $x $y
      lappend ::ddrc_clock_cells $copy
      lappend middles [list [$copy findITerm CLK] $x $y]
    }
  }
  utl::info FLW 952 "$port gates: [llength $gates] in the netlist, $copies copies at their groups."

  # UNGATED REGISTERS
  # Registers are split by column and band, so that no level buffer reaches
  # across an SRAM, and each level buffer drives up to DDRC_LEVEL_LEAVES
  # leaves within DDRC_LEVEL_DIAMETER um.
  set parts [dict create]
  foreach iterm $registers {
    lassign [ddrc_pin_xy $iterm] x y
    dict lappend parts "[ddrc_nearest $x $column_x] [ddrc_band_part $y]" $iterm
  }
  set levels 0
  dict for {part sinks} $parts {
    lassign $part column band
    set part_prefix ${prefix}_${band}_$column
    set placeholder [ddrc_new_clock_net ${part_prefix}_pending]
    set leaves [ddrc_leaves $part_prefix $sinks $placeholder]
    foreach group [ddrc_cluster $leaves $::env(DDRC_LEVEL_LEAVES) $::env(DDRC_LEVEL_DIAMETER)] {
      set name ${part_prefix}_level_[incr levels]
      set net [ddrc_new_clock_net ${name}_out]
      set pending [ddrc_new_clock_net ${name}_in]
      set level [ddrc_clock_cell $name $::env(DDRC_STAGE_BUFFER) $pending $net]
      lassign [ddrc_middle $group] x y
      ddrc_place_near $level $x $y
      foreach item $group {
        set input [[lindex $item 0] findITerm A]
        $input disconnect
        $input connect $net
      }
      lappend middles [list [$level findITerm A] $x $y]
    }
    odb::dbNet_destroy $placeholder
  }

  # SRAM CLOCK PINS
  # Each pin has its own buffer at the pin behind a matching stage, so that
  # the SRAMs are clocked with their registers.
  foreach iterm $macro_pins {
    lassign [ddrc_pin_xy $iterm] x y
    set name ${prefix}_sram_[incr ::ddrc_leaf_count]
    set pin_net [ddrc_new_clock_net ${name}_out]
    set stage_net [ddrc_new_clock_net ${name}_stage_out]
    set pending [ddrc_new_clock_net ${name}_stage_in]
    set stage [ddrc_clock_cell ${name}_stage $::env(DDRC_STAGE_BUFFER) $pending $stage_net]
    set buffer [ddrc_clock_cell $name $::env(DDRC_LEAF_BUFFER) $stage_net $pin_net]
    $iterm disconnect
    $iterm connect $pin_net
    # The macro's edge pin is reached from the channel beside it.
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set side [expr {abs($x - [ddrc_um [$box xMin]]) < abs($x - [ddrc_um [$box xMax]]) ? -8.0 : 8.0}]
    ddrc_place_near $buffer [expr {$x + $side}] $y
    ddrc_place_near $stage [expr {$x + 2 * $side}] $y
    lappend middles [list [$stage findITerm A] [expr {$x + 2 * $side}] $y]
  }

  # GROUP BUFFERS
  # Middle stages are grouped by column and band, and each group has a fixed
  # group buffer at its middle on the column net. The column net's four
  # inverters carry the long feeds to the pin bands, so a group buffer drives
  # only its own group.
  set group_parts [dict create]
  foreach middle $middles {
    lassign $middle iterm x y
    dict lappend group_parts "[ddrc_nearest $x $column_x] [ddrc_band_part $y]" $middle
  }
  set column_loads [dict create]
  set group_count 0
  dict for {part members} $group_parts {
    lassign $part column band
    foreach group [ddrc_cluster $members $::env(DDRC_GROUP_MEMBERS) $::env(DDRC_GROUP_DIAMETER)] {
      set name ${prefix}_group_${column}_${band}_[incr group_count]
      set net [ddrc_new_clock_net ${name}_out]
      set pending [ddrc_new_clock_net ${name}_in]
      set buffer [ddrc_clock_cell $name $::env(DDRC_GROUP_CELL) $pending $net]
      lassign [ddrc_middle $group] x y
      ddrc_place_firm $buffer $x $y
      foreach item $group {
        set input [lindex $item 0]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
          odb::dbNet_destroy $old
        }
      }
      dict lappend column_loads "$column $band" [$buffer findITerm A]
    }
  }
  utl::info FLW 956 "$port branches: [llength $middles] middle stages, $group_count group buffers, $levels level buffers."
  return $column_loads
}

# CTL_CLK TRUNK
# Six inverting stages, so that the clock arrives upright, and no net with
# parallel drivers: OpenSTA gave the loads of one net with four drivers the
# slew of a single driver (0.97 ns at ss where the drivers showed 0.24 ns).
# The inverters of a stage share their input, and each drives its own share
# of the next stage's loads. One clkinv_16 drives about 1.1 mm of the
# double-width trunk and a few inputs within the 0.40 ns slew limit, so the
# 2.3 mm from the west pin to mid-length has a repeater pair half way.
# - pin: two clkinv_16 at the pin (the port's drive must meet the slew
#   limit on their inputs)
# - feeder and repeater: two, then four, half way to mid-length
# - middle: four at mid-length, two for each half of the H
# - half: four at each half of the H
# - column: four at the column centre for the centre band, and two for each
#   pin band at the band's edge in the channel where the H half sits, so
#   that the pin-band feeds run down the channel and not across an SRAM
proc ddrc_trunk_stage {name count x y input} {
  set stage {}
  for {set index 0} {$index < $count} {incr index} {
    set master [[ord::get_db] findMaster $::env(DDRC_TRUNK_INVERTER)]
    set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_$index]
    [$inst findITerm A] connect $input
    ddrc_place_firm $inst $x $y
    lappend ::ddrc_clock_cells $inst
    lappend stage $inst
  }
  return $stage
}

# Loads are {iterm x y}. They are split by place into one share a driver.
proc ddrc_drive {drivers loads name} {
  set share [expr {int(ceil(double([llength $loads]) / [llength $drivers]))}]
  set parts [ddrc_cluster $loads $share 1e9]
  set index 0
  foreach driver $drivers part $parts {
    if {$part eq ""} continue
    set net [ddrc_new_clock_net ${name}_$index]
    [$driver findITerm Y] connect $net
    foreach item $part {
      set input [lindex $item 0]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    incr index
  }
  # A driver left without loads is removed.
  foreach driver [lrange $drivers $index end] {
    set ::ddrc_clock_cells [lsearch -all -inline -not -exact $::ddrc_clock_cells $driver]
    odb::dbInst_destroy $driver
  }
  return [lrange $drivers 0 [expr {$index - 1}]]
}

proc ddrc_inputs {stage} {
  return [lmap inst $stage {concat [list [$inst findITerm A]] [ddrc_centre_xy $inst]}]
}

proc ddrc_centre_xy {inst} {
  set box [$inst getBBox]
  return [list [ddrc_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ddrc_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set ctl_port [$block findBTerm ctl_clk]
set ctl_net [$ctl_port getNet]
set column_loads [ddrc_branches ctl_clk ctl_clk]

set port_box [$ctl_port getBBox]
set port_y [ddrc_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
foreach iterm [$ctl_net getITerms] {
  $iterm disconnect
}
set pin_stage [ddrc_trunk_stage ctl_clk_pin 2 [expr {$core_x0 + 3.0}] $port_y $ctl_net]
set feeder_x [expr {($core_x0 + $middle_x) / 2.0}]
set pending [ddrc_new_clock_net ctl_clk_feeder_in]
set feeder_stage [ddrc_trunk_stage ctl_clk_feeder 2 $feeder_x $band_y $pending]
ddrc_drive $pin_stage [ddrc_inputs $feeder_stage] ctl_clk_pin_net
set pending [ddrc_new_clock_net ctl_clk_middle_in]
set middle_stage [ddrc_trunk_stage ctl_clk_middle 4 $middle_x $band_y $pending]
ddrc_drive $feeder_stage [ddrc_inputs $middle_stage] ctl_clk_feeder_net
set half_inputs {}
foreach side {0 1} {
  set channel [lindex $half_x $side]
  set pending [ddrc_new_clock_net ctl_clk_half_${side}_in]
  set half_stage [ddrc_trunk_stage ctl_clk_half_$side 4 $channel $band_y $pending]
  set column_inputs {}
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    foreach band {band south north} x [list [lindex $column_x $column] $channel $channel] \
        y [list $band_y [expr {$return_top + 5.0}] [expr {$write_bottom - 5.0}]] {
      if {![dict exists $column_loads "$column $band"]} continue
      set count [expr {$band eq "band" ? 4 : 2}]
      set name ctl_clk_column_$column[expr {$band eq "band" ? "" : "_$band"}]
      set pending [ddrc_new_clock_net ${name}_in]
      set column_stage [ddrc_trunk_stage $name $count $x $y $pending]
      set loads [lmap input [dict get $column_loads "$column $band"] {concat [list $input] [ddrc_centre_xy [$input getInst]]}]
      set column_stage [ddrc_drive $column_stage $loads ${name}_net]
      set column_inputs [concat $column_inputs [ddrc_inputs $column_stage]]
    }
  }
  set half_stage [ddrc_drive $half_stage $column_inputs ctl_clk_half_${side}_net]
  set half_inputs [concat $half_inputs [ddrc_inputs $half_stage]]
}
ddrc_drive $middle_stage $half_inputs ctl_clk_root
utl::info FLW 950 "ctl_clk tree: [llength $::ddrc_clock_cells] cells, $::ddrc_leaf_count leaves."

# RING_CLK
# The ring's registers sit along the centre band from about 900 to 2,800 um,
# next to the working copy that their payload loads. Their branches are
# built as for ctl_clk, and a trunk of four inverting stages reaches them
# from the west pin: two at the pin, a repeater pair half way, and eight at
# the middle of the group buffers, each driving its share of them.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_loads {}
dict for {part inputs} [ddrc_branches ring_clk ring_clk] {
  foreach input $inputs {
    lappend ring_loads [concat [list $input] [ddrc_centre_xy [$input getInst]]]
  }
}
# The centre stage sits at the mean x of the group buffers, in the centre
# band: at their mean y (run final's first tree, 334 um) it landed on the
# return row's top edge, where the SRAM pins leave no vertical tracks.
lassign [ddrc_middle $ring_loads] ring_x ring_y
set ring_y $band_y
set ring_box [$ring_port getBBox]
set ring_port_y [ddrc_um [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]]
foreach iterm [$ring_net getITerms] {
  $iterm disconnect
}
set pin_x [expr {$core_x0 + 3.0}]
set pin_stage [ddrc_trunk_stage ring_clk_pin 2 $pin_x $ring_port_y $ring_net]

# LOCAL FEED
# A group buffer nearer the pin than the centre (the ring reset
# synchroniser's, next to the west pin) is fed by a pair of inverters at
# the group off the pin stage, so that it has the same number of
# inversions as the others without the 2.4 mm run back from the centre
# stage (0.521 ns of slew at its input at ss in run closing). Its branch
# is then early, and the balance step delays it.
set centre_loads {}
set local_loads {}
foreach load $ring_loads {
  lassign $load input x y
  if {abs($x - $pin_x) + abs($y - $ring_port_y) < abs($x - $ring_x) + abs($y - $ring_y)} {
    lappend local_loads $load
  } else {
    lappend centre_loads $load
  }
}
set pin_loads {}
if {[llength $local_loads]} {
  lassign [ddrc_middle $local_loads] local_x local_y
  set pending [ddrc_new_clock_net ring_clk_local_in]
  set local_first [ddrc_trunk_stage ring_clk_local_first 1 $local_x $local_y $pending]
  set pending [ddrc_new_clock_net ring_clk_local_second_in]
  set local_second [ddrc_trunk_stage ring_clk_local_second 1 $local_x $local_y $pending]
  ddrc_drive $local_first [ddrc_inputs $local_second] ring_clk_local_net
  ddrc_drive $local_second $local_loads ring_clk_local_second_net
  set pin_loads [ddrc_inputs $local_first]
}
utl::info FLW 958 "ring_clk: [llength $local_loads] group buffers on the local feed, [llength $centre_loads] on the centre stage."

set feeder_x [expr {($core_x0 + $ring_x) / 2.0}]
set pending [ddrc_new_clock_net ring_clk_feeder_in]
set feeder_stage [ddrc_trunk_stage ring_clk_feeder 2 $feeder_x $ring_y $pending]
ddrc_drive $pin_stage [concat $pin_loads [ddrc_inputs $feeder_stage]] ring_clk_pin_net
set pending [ddrc_new_clock_net ring_clk_centre_in]
set centre_stage [ddrc_trunk_stage ring_clk_centre 8 $ring_x $ring_y $pending]
ddrc_drive $feeder_stage [ddrc_inputs $centre_stage] ring_clk_feeder_net
ddrc_drive $centre_stage $centre_loads ring_clk_centre_net
utl::info FLW 957 "ring_clk tree: group buffers around ([format %.0f $ring_x], [format %.0f $ring_y]) um."

# Supplies first, since global connection skips cells under dont_touch.
global_connect

# The flow clones every clock inverter next to each of its loads before the
# tree is built, which would put a copy of each trunk inverter at its
# load. Every buffer and inverter is kept as built. The gates stay free,
# because repair buffers the enable and test enable nets that now reach
# their copies.
foreach inst $::ddrc_clock_cells {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
  set_dont_touch [sta::find_instance [$inst getName]]
}

# TREE BUILDER
# Every stage, the leaves included, is built above, so the flow's call of
# the tree builder is replaced for this stage. Given any of these nets, the
# builder added a root buffer and a level below it, which breaks the equal
# depth, and a builder buffer next to a kept leaf once stopped the timer.
rename clock_tree_synthesis ddrc_unused_tree_builder
proc clock_tree_synthesis {args} {
  utl::info FLW 951 "Tree builder skipped: every clock stage is built by clock_trunk.tcl."
}
