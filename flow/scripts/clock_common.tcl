source [file join [file dirname [info script]] scan_common.tcl]

# Clock nets from a port down through buffers, inverters and clock gates.
# The result maps each net to its parent net, "" for the port net.
proc ddrc_clock_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set found [dict create [$bterm getNet] ""]
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[ddrc_is_buffer $inst]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set output $candidate
          }
        }
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set child [$output getNet]
      if {![dict exists $found $child]} {
        dict set found $child $net
        lappend pending $child
      }
    }
  }
  return $found
}

# A clock net that drives a clock buffer, inverter or gate lies above the
# leaf buffers, since a gate drives registers or leaves of its own. Nets
# that drive only registers, macros and the builder's dummy loads
# (inverters with no output net) are leaves.
proc ddrc_above_leaves {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
    if {![ddrc_is_buffer $inst]} continue
    set output [ddrc_output_iterm_of $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc ddrc_trunk_nets {} {
  set nets {}
  foreach port {ctl_clk ring_clk} {
    dict for {net parent} [ddrc_clock_nets $port] {
      if {[ddrc_above_leaves $net]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Twice the minimum width and spacing on met3 and met4, the only layers
# that these nets may use.
proc ddrc_apply_clock_ndr {} {
  set block [ord::get_db_block]
  set name $::env(DDRC_CLOCK_NDR)
  if {[$block findNonDefaultRule $name] eq "NULL"} {
    create_ndr -name $name -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
  }
  set rule [$block findNonDefaultRule $name]
  set nets [ddrc_trunk_nets]
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  utl::info FLW 960 "Rule $name on [llength $nets] clock nets above the leaf buffers."

  # The global router routes a clock net that drives a register clock pin
  # on met1 to met4 as a leaf, and its demand for such a net under the rule
  # drifts by hundreds of tracks over its rounds.
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        utl::warn FLW 964 "Clock net [$net getName] above the leaves also drives register clock pin [get_full_name $pin]."
        break
      }
    }
  }
  return $nets
}

# The global router gives every pin's gcell guides on li1, met1 and met2,
# and the detailed router joins pins of one net in that gcell on met1 or
# met2. Below met3 these one-gcell guides of the rule nets are cut to the
# stub length around each pin. A longer guide is a route of the global
# router's own and stays. The detailed router still leaves its guides where
# that is cheaper, so this shortens its met1 and met2 runs on these nets
# without removing them.
proc ddrc_trim_clock_guides {nets reach} {
  set trimmed 0
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni {li1 met1 met2}} continue
      set box [$guide getBox]
      if {[$box dx] != [$box dy]} continue
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      set pieces {}
      foreach pin $pins {
        set x0 [expr {max([$box xMin], [$pin xMin] - $reach)}]
        set y0 [expr {max([$box yMin], [$pin yMin] - $reach)}]
        set x1 [expr {min([$box xMax], [$pin xMax] + $reach)}]
        set y1 [expr {min([$box yMax], [$pin yMax] + $reach)}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend pieces [list $x0 $y0 $x1 $y1]
        }
      }
      odb::dbGuide_destroy $guide
      foreach piece [lsort -unique $pieces] {
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$piece] $congested
      }
      incr trimmed
    }
  }
  utl::info FLW 965 "[llength $nets] clock nets: $trimmed guides below met3 cut to the pins."
}

# The tree builder sizes its buffers without the clock slew limit, and some
# of its upper levels reached 0.8 ns at ss. Every clock driver whose loads
# see more than the target is sized up one step, a few rounds over.
proc ddrc_repair_clock_slew {target rounds} {
  set db [ord::get_db]
  set larger [dict create]
  foreach {from to} {clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16 \
      clkinv_2 clkinv_4 clkinv_4 clkinv_8 clkinv_8 clkinv_16 sdlclkp_1 sdlclkp_2 sdlclkp_2 sdlclkp_4} {
    dict set larger sky130_fd_sc_hd__$from [$db findMaster sky130_fd_sc_hd__$to]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set stuck 0
    foreach port {ctl_clk ring_clk} {
      dict for {net parent} [ddrc_clock_nets $port] {
        set worst 0.0
        foreach iterm [$net getITerms] {
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst <= $target} continue
        set driver [ddrc_output_iterm $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $larger $master]} {
          set sta_inst [sta::find_instance [$inst getName]]
          set kept [$inst isDoNotTouch]
          unset_dont_touch $sta_inst
          $inst swapMaster [dict get $larger $master]
          if {$kept} {
            set_dont_touch $sta_inst
          }
          # A fixed cell that grows is legalised again with the logic.
          if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
          }
          incr resized
        } else {
          incr stuck
        }
      }
    }
    utl::info FLW 961 "Clock slew round $round: $resized drivers sized up, $stuck at their largest size still over $target ns."
    if {!$resized} {
      break
    }
  }
}

# Latest and earliest arrival at the register and macro clock pins below a
# net, through buffers and clock gates, with the number of pins.
proc ddrc_branch_arrival {net} {
  set count 0
  set latest 0.0
  set earliest 1e9
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[ddrc_is_buffer $inst]} {
        set output [[ddrc_output_iterm_of $inst] getNet]
      } else {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
        incr count
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return [list $latest $earliest $count]
}

proc ddrc_output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The middle stage of each ctl_clk branch is a load of a group buffer's
# net: a clock gate, a level buffer or an SRAM pin's matching stage. A
# branch whose latest register is reached early gets a delay cell in front
# of its middle stage, the longest whose delay fits the gap to the latest
# branch, one round at a time. The cells' delays are their ss table values
# with a small load, and each round measures again.
proc ddrc_balance_branches {rounds} {
  set block [ord::get_db_block]
  set cells {}
  foreach {name delay} $::env(DDRC_DELAY_CELLS) {
    lappend cells [list [[ord::get_db] findMaster sky130_fd_sc_hd__$name] $delay]
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set branches [dict create]
    foreach net [$block getNets] {
      if {![regexp {^(ctl_clk|ring_clk)_group_.*_out$} [$net getName] -> clock]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [[ddrc_output_iterm_of $inst] getNet]
        if {$output eq "NULL"} continue
        lassign [ddrc_branch_arrival $output] latest earliest count
        if {$count} {
          dict lappend branches $clock [list $iterm $latest $earliest]
        }
      }
    }
    set inserted 0
    dict for {clock list} $branches {
      set target [tcl::mathfunc::max {*}[lmap branch $list {lindex $branch 1}]]
      set first [tcl::mathfunc::min {*}[lmap branch $list {lindex $branch 2}]]
      utl::info FLW 964 "Clock balance round $round: $clock [llength $list] branches, registers from [format %.3f $first] to [format %.3f $target] ns."
      foreach branch $list {
        lassign $branch input latest earliest
        set gap [expr {$target - $latest}]
        set choice ""
        foreach cell $cells {
          lassign $cell master delay
          if {$delay <= $gap - $::env(DDRC_BALANCE_STEP) / 2.0 && ($choice eq "" || $delay > [lindex $choice 1])} {
            set choice $cell
          }
        }
        if {$choice eq ""} continue
        set inst [$input getInst]
        set name "[$inst getName]_delay[incr ::ddrc_balance_count]"
        set delay_cell [odb::dbInst_create $block [lindex $choice 0] $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$delay_cell findITerm A] connect [$input getNet]
        [$delay_cell findITerm X] connect $net
        set sta_inst [sta::find_instance [$inst getName]]
        set kept [$inst isDoNotTouch]
        unset_dont_touch $sta_inst
        $input disconnect
        $input connect $net
        if {$kept} {
          set_dont_touch $sta_inst
        }
        set box [$inst getBBox]
        $delay_cell setLocation [$box xMin] [$box yMin]
        $delay_cell setPlacementStatus PLACED
        set_dont_touch [sta::find_instance $name]
        incr inserted
      }
    }
    incr added $inserted
    if {!$inserted} {
      return $added
    }
    detailed_placement
  }
  utl::warn FLW 963 "Clock balance stopped after $rounds rounds with branches still early."
  return $added
}

# SUPPLY PINS OF KEPT CELLS
# Global connection skips cells under dont_touch, and the tree's cells are
# put under it as they are made. Each kept cell is freed for the
# connection and kept again, and a supply pin left on no net stops the run.
proc ddrc_connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 992 "$open supply pins are still on no net."
  }
  utl::info FLW 993 "Supplies connected, [llength $kept] cells kept under dont_touch."
}

# CLOCK CELL SPACING
# The clock route opens met1 and met2 only in windows around the pins of
# the rule nets. Every cell with a pin on a rule net is a clock cell, and
# carries a diode on its input net that abuts its left edge. Windows of
# different clock cells must stay the met1 and met2 spacing apart, and no
# window may come within that spacing of a via stack of the grid on the
# cell's rails.
namespace eval ddrc_spacing {
  variable site 460
  variable height 2720
  variable bucket 20000
  variable diode_master sky130_fd_sc_hd__diode_2
}

proc ddrc_is_clock_diode {inst} {
  return [string match clock_diode_* [$inst getName]]
}

# Where a master's pins can be reached, in its own frame: a box around
# their shapes, each shrunk by half a via1 cut (0.075 um), since an access
# point is the centre of a cut that lies on the pin.
proc ddrc_master_pin_boxes {master names} {
  set boxes {}
  foreach name $names {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getType] ne "ROUTING"} continue
        set x0 [expr {min($x0, [$shape xMin] + 75)}]
        set y0 [expr {min($y0, [$shape yMin] + 75)}]
        set x1 [expr {max($x1, [$shape xMax] - 75)}]
        set y1 [expr {max($y1, [$shape yMax] - 75)}]
      }
    }
    lappend boxes [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
  }
  return $boxes
}

# Collects the clock cells into the arrays of ddrc_spacing, one index per
# cell: its instance, input net, diode, windowed pins relative to its
# origin in the R0 frame, the diode's pin among them when one exists or
# with_slot is set, and its padding in sites.
proc ddrc_clock_units {with_slot} {
  namespace upvar ddrc_spacing count count inst inst input input diode diode pins pins width width \
    left left right right slot slot site site half half clearance clearance diode_width diode_width
  set half [expr {round(1000 * ($::env(DDRC_WINDOW_REACH) + $::env(DDRC_WINDOW_SPACING) / 2.0))}]
  set clearance [expr {round(1000 * $::env(DDRC_PAD_CLEARANCE))}]
  array unset inst
  array unset input
  array unset diode
  array unset pins
  array unset width
  array unset left
  array unset right
  array unset slot
  set block [ord::get_db_block]
  set trunk [ddrc_trunk_nets]
  set rule [dict create]
  foreach net $trunk {
    dict set rule [$net getId] 1
  }

  set diodes [dict create]
  foreach cell [$block getInsts] {
    if {![ddrc_is_clock_diode $cell]} continue
    set net [[$cell findITerm DIODE] getNet]
    if {$net eq "NULL"} continue
    set box [$cell getBBox]
    dict set diodes "[$net getId] [$box xMax] [$box yMin]" $cell
  }
  set diode_master [[ord::get_db] findMaster $::ddrc_spacing::diode_master]
  set diode_box [lindex [ddrc_master_pin_boxes $diode_master DIODE] 0]
  set diode_width [$diode_master getWidth]

  set seen [dict create]
  set count 0
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL" || [dict exists $seen [$cell getId]]} continue
      dict set seen [$cell getId] 1
      set names {}
      set in NULL
      foreach other [$cell getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || ![dict exists $rule [$other_net getId]]} continue
        lappend names [[$other getMTerm] getName]
        if {[$other isInputSignal]} {
          set in $other_net
        }
      }
      set i $count
      incr count
      set master [$cell getMaster]
      set box [$cell getBBox]
      set inst($i) $cell
      set input($i) $in
      set width($i) [$master getWidth]
      set pins($i) [ddrc_master_pin_boxes $master $names]
      set key "[expr {$in eq "NULL" ? -1 : [$in getId]}] [$box xMin] [$box yMin]"
      set diode($i) [expr {[dict exists $diodes $key] ? [dict get $diodes $key] : "NULL"}]
      set slot($i) [expr {$in ne "NULL" && ($with_slot || $diode($i) ne "NULL")}]
      set edge 0
      if {$slot($i)} {
        lassign $diode_box a b c d
        lappend pins($i) [list [expr {$a - $diode_width}] $b [expr {$c - $diode_width}] $d]
        set edge [expr {-$diode_width}]
      }
      set low [tcl::mathfunc::min {*}[lmap pin $pins($i) {lindex $pin 0}]]
      set high [tcl::mathfunc::max {*}[lmap pin $pins($i) {lindex $pin 2}]]
      set left($i) [expr {int(ceil(max(0, $half - ($low - $edge)) / double($site)))}]
      set right($i) [expr {int(ceil(max(0, $high + $half - $width($i)) / double($site)))}]
    }
  }
  return $count
}

# Padding for the legaliser: before the diodes exist a cell also keeps its
# diode's sites free on the left, and after that the diode carries the
# left padding and abuts the cell. With on set to 0 the padding is taken
# off again, as filler may go beside the cells.
proc ddrc_pad_clock_cells {{on 1}} {
  namespace upvar ddrc_spacing count count inst inst diode diode left left right right slot slot site site
  ddrc_clock_units 1
  set diode_sites [expr {[[[ord::get_db] findMaster $::ddrc_spacing::diode_master] getWidth] / $site}]
  for {set i 0} {$i < $count} {incr i} {
    if {$diode($i) ne "NULL"} {
      dpl::set_padding_inst $inst($i) 0 [expr {$on * $right($i)}]
      dpl::set_padding_inst $diode($i) [expr {$on * $left($i)}] 0
    } else {
      dpl::set_padding_inst $inst($i) [expr {$on * ($left($i) + $slot($i) * $diode_sites)}] [expr {$on * $right($i)}]
    }
  }
  utl::info FLW 932 "Padding [expr {$on ? "set on" : "taken off"}] $count clock cells."
  return $count
}

# Absolute pin boxes of cell i with its origin at x y in a row of the
# given orientation (R0 or MX).
proc ddrc_unit_pins {i x y orient} {
  namespace upvar ddrc_spacing pins pins height height
  set boxes {}
  foreach pin $pins($i) {
    lassign $pin a b c d
    if {$orient eq "MX"} {
      lappend boxes [list [expr {$x + $a}] [expr {$y + $height - $d}] [expr {$x + $c}] [expr {$y + $height - $b}]]
    } else {
      lappend boxes [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
    }
  }
  return $boxes
}

proc ddrc_unit_span {i x} {
  namespace upvar ddrc_spacing width width left left right right slot slot site site diode_width diode_width
  set x0 [expr {$x - $slot($i) * $diode_width - $left($i) * $site}]
  return [list $x0 [expr {$x + $width($i) + $right($i) * $site}]]
}

# Rows by y, grid pads by rail, fixed cells by row, and the clock cells'
# places, for the checks and the search below.
proc ddrc_spacing_setup {} {
  namespace upvar ddrc_spacing rows rows pads pads fixed fixed blocked blocked grid grid place place \
    count count inst inst diode diode bucket bucket
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
  }
  set pads [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met3"} continue
        set rail [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        dict lappend pads "$rail [expr {([$sbox xMin] + [$sbox xMax]) / 2 / $bucket}]" [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set clock [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set clock [$inst($i) getId] 1
  }
  set fixed [dict create]
  foreach cell [$block getInsts] {
    if {![$cell isFixed] || [[$cell getMaster] isBlock] || [dict exists $clock [$cell getId]] || [ddrc_is_clock_diode $cell]} continue
    set box [$cell getBBox]
    foreach b [list [expr {[$box xMin] / $bucket - 1}] [expr {[$box xMin] / $bucket}] [expr {[$box xMin] / $bucket + 1}]] {
      dict lappend fixed "[$box yMin] $b" [list [$box xMin] [$box xMax]]
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      set box [$cell getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  array unset grid
  array unset place
  for {set i 0} {$i < $count} {incr i} {
    set box [$inst($i) getBBox]
    ddrc_spacing_put $i [$box xMin] [$box yMin] [$inst($i) getOrient]
  }
}

proc ddrc_spacing_put {i x y orient} {
  namespace upvar ddrc_spacing grid grid place place bucket bucket
  set place($i) [concat [list $x $y $orient] [ddrc_unit_windows $i $x $y $orient]]
  lappend grid($y,[expr {$x / $bucket}]) $i
}

proc ddrc_spacing_take {i} {
  namespace upvar ddrc_spacing grid grid place place bucket bucket
  lassign $place($i) x y
  set key $y,[expr {$x / $bucket}]
  set grid($key) [lsearch -all -inline -not -exact $grid($key) $i]
}

# The windows of cell i at x y, grown by half the spacing, and the number
# of its pins whose window reaches a via stack on its rails. The access
# point may lie anywhere on the pin, so a window covers the whole pin. Near
# a grid pad the route's window runs 2.4 um away from the pad and 0.4 um
# towards it, and the plain 1.2 um is kept on the pad's side as well, for
# an access point beyond the pad's reach. A window comes within the
# spacing of the stack's met2 pad when the pin is nearer than 0.54 um
# across to it. Hits on pins longer than a window piece (2.8 um) are also
# counted apart, since the router's access point on such a pin decides.
proc ddrc_unit_windows {i x y orient} {
  namespace upvar ddrc_spacing pads pads bucket bucket height height half half clearance clearance
  set reach [expr {$half - 70}]
  set far [expr {2400 + $half - $reach}]
  set windows {}
  set hits 0
  set long_hits 0
  set stretched 0
  foreach pin [ddrc_unit_pins $i $x $y $orient] {
    lassign $pin a0 b0 a1 b1
    set w0 [expr {$a0 - $half}]
    set w1 [expr {$a1 + $half}]
    set hit 0
    foreach rail [list $y [expr {$y + $height}]] {
      for {set column [expr {($a0 - $clearance) / $bucket - 1}]} {$column <= ($a1 + $clearance) / $bucket + 1} {incr column} {
        if {![dict exists $pads "$rail $column"]} continue
        foreach pad [dict get $pads "$rail $column"] {
          lassign $pad c0 c1
          set centre [expr {($c0 + $c1) / 2}]
          if {$c1 >= $a0 - $clearance && $c0 <= $a1 + $clearance && $rail + 165 >= $b0 - 1500 && $rail - 165 <= $b1 + 1500} {
            if {$centre < ($a0 + $a1) / 2} {
              set w1 [expr {$a1 + $far}]
            } else {
              set w0 [expr {$a0 - $far}]
            }
            set stretched 1
          }
          if {max($centre - 770 - $a1, $a0 - $centre - 770) < 540 && $b0 - $reach - 140 < $rail + 185 && $b1 + $reach + 140 > $rail - 185} {
            set hit 1
          }
        }
      }
    }
    incr hits $hit
    if {$a1 - $a0 > 2800} {
      incr long_hits $hit
    }
    lappend windows [list $w0 [expr {$b0 - $half}] $w1 [expr {$b1 + $half}]]
  }
  return [list $windows $hits $stretched $long_hits]
}

# Other clock cells whose windows would meet those of cell i at x y.
proc ddrc_spacing_pairs {i x y windows} {
  namespace upvar ddrc_spacing grid grid place place bucket bucket height height
  set found {}
  set b [expr {$x / $bucket}]
  foreach row [list [expr {$y - $height}] $y [expr {$y + $height}]] {
    foreach column [list [expr {$b - 1}] $b [expr {$b + 1}]] {
      if {![info exists grid($row,$column)]} continue
      foreach j $grid($row,$column) {
        if {$j == $i} continue
        set meet 0
        foreach p $windows {
          lassign $p a0 b0 a1 b1
          foreach q [lindex $place($j) 3] {
            lassign $q c0 d0 c1 d1
            if {$c0 < $a1 && $a0 < $c1 && $d0 < $b1 && $b0 < $d1} {
              set meet 1
              break
            }
          }
          if {$meet} break
        }
        if {$meet} {
          lappend found $j
        }
      }
    }
  }
  return $found
}

# Whether cell i, with its diode and padding, fits in a row at x y: inside
# the row, clear of fixed cells, macros and blockages, and of the padding
# of the other clock cells in its row. Returns the row's orientation or "".
proc ddrc_spacing_fits {i x y} {
  namespace upvar ddrc_spacing rows rows fixed fixed blocked blocked grid grid place place bucket bucket \
    width width slot slot height height diode_width diode_width
  if {![dict exists $rows $y]} {
    return ""
  }
  set body0 [expr {$x - $slot($i) * $diode_width}]
  set body1 [expr {$x + $width($i)}]
  set orient ""
  foreach row [dict get $rows $y] {
    lassign $row r0 r1 row_orient origin
    if {$body0 >= $r0 && $body1 <= $r1 && ($x - $origin) % 460 == 0} {
      set orient $row_orient
    }
  }
  if {$orient eq ""} {
    return ""
  }
  lassign [ddrc_unit_span $i $x] span0 span1
  set key "$y [expr {$x / $bucket}]"
  if {[dict exists $fixed $key]} {
    foreach interval [dict get $fixed $key] {
      lassign $interval c0 c1
      if {$c0 < $span1 && $span0 < $c1} {
        return ""
      }
    }
  }
  foreach box $blocked {
    lassign $box c0 d0 c1 d1
    if {$c0 < $body1 && $body0 < $c1 && $d0 < $y + $height && $y < $d1} {
      return ""
    }
  }
  set b [expr {$x / $bucket}]
  foreach column [list [expr {$b - 1}] $b [expr {$b + 1}]] {
    if {![info exists grid($y,$column)]} continue
    foreach j $grid($y,$column) {
      if {$j == $i} continue
      lassign [ddrc_unit_span $j [lindex $place($j) 0]] c0 c1
      if {$c0 < $span1 && $span0 < $c1} {
        return ""
      }
    }
  }
  return $orient
}

# Meeting windows and a weight of via stack hits of cell i at x y, or ""
# where it does not fit. A hit on a short pin weighs more than any number
# of hits on long pins.
proc ddrc_spacing_score {i x y} {
  set orient [ddrc_spacing_fits $i $x $y]
  if {$orient eq ""} {
    return ""
  }
  lassign [ddrc_unit_windows $i $x $y $orient] windows hits stretched long_hits
  return [list [llength [ddrc_spacing_pairs $i $x $y $windows]] [expr {100 * ($hits - $long_hits) + $long_hits}] $orient]
}

# Pairs of clock cells whose windows meet, pins whose window reaches a via
# stack, and cells with a window stretched by a grid pad.
proc ddrc_spacing_counts {} {
  namespace upvar ddrc_spacing count count place place
  set pairs 0
  set hits 0
  set stretched 0
  set long_hits 0
  for {set i 0} {$i < $count} {incr i} {
    lassign $place($i) x y orient windows hit stretch long_hit
    foreach j [ddrc_spacing_pairs $i $x $y $windows] {
      if {$j > $i} {
        incr pairs
      }
    }
    incr hits $hit
    incr stretched $stretch
    incr long_hits $long_hit
  }
  return [list $pairs $hits $stretched $long_hits]
}

proc ddrc_move_clock_cell {i x y orient} {
  namespace upvar ddrc_spacing inst inst diode diode
  $inst($i) setPlacementStatus PLACED
  $inst($i) setOrient $orient
  $inst($i) setLocation $x $y
  $inst($i) setPlacementStatus FIRM
  if {$diode($i) ne "NULL"} {
    $diode($i) setPlacementStatus PLACED
    $diode($i) setOrient $orient
    $diode($i) setLocation [expr {$x - [[$diode($i) getMaster] getWidth]}] $y
    $diode($i) setPlacementStatus FIRM
  }
}

# The legaliser spaces clock cells along their rows by their padding.
# Each cell then gets its diode, and every clock cell is fixed. A cell
# whose windows still meet another's across rows, or reach a via stack,
# moves with its diode to the nearest place that is clear, and the logic
# is legalised around the fixed clock cells.
proc ddrc_space_clock_cells {} {
  namespace upvar ddrc_spacing count count inst inst input input diode diode place place site site \
    height height width width
  set block [ord::get_db_block]
  set start [dict create]
  foreach cell [$block getInsts] {
    set box [$cell getBBox]
    dict set start [$cell getName] [list [$box xMin] [$box yMin]]
  }

  ddrc_clock_spacing_report "before spacing"

  # SAME ROW
  ddrc_pad_clock_cells
  detailed_placement

  # DIODES
  set master [[ord::get_db] findMaster $::ddrc_spacing::diode_master]
  set number 0
  foreach cell [$block getInsts] {
    if {[regexp {^clock_diode_([0-9]+)$} [$cell getName] -> index]} {
      set number [expr {max($number, $index)}]
    }
  }
  ddrc_clock_units 1
  set added 0
  for {set i 0} {$i < $count} {incr i} {
    if {$diode($i) ne "NULL" || $input($i) eq "NULL"} continue
    set cell [odb::dbInst_create $block $master clock_diode_[incr number]]
    [$cell findITerm DIODE] connect $input($i)
    set box [$inst($i) getBBox]
    $cell setOrient [$inst($i) getOrient]
    $cell setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
    incr added
  }
  ddrc_clock_units 1
  for {set i 0} {$i < $count} {incr i} {
    $inst($i) setPlacementStatus FIRM
    if {$diode($i) ne "NULL"} {
      $diode($i) setPlacementStatus FIRM
    }
  }
  utl::info FLW 934 "$added clock diodes placed, [format %.1f [expr {$added * [$master getWidth] * [$master getHeight] / 1e6}]] um2."

  # ACROSS ROWS AND PADS
  set offsets {}
  for {set rows -6} {$rows <= 6} {incr rows} {
    for {set sites -80} {$sites <= 80} {incr sites} {
      lappend offsets [list [expr {abs($sites) * $site + abs($rows) * $height}] $sites $rows]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
  ddrc_spacing_setup
  for {set round 0} {$round < 3} {incr round} {
    set offenders {}
    for {set i 0} {$i < $count} {incr i} {
      lassign $place($i) x y
      set score [ddrc_spacing_score $i $x $y]
      if {$score eq "" || [lindex $score 0] || [lindex $score 1]} {
        lappend offenders [list $i $width($i)]
      }
    }
    if {![llength $offenders]} break
    set moved 0
    set left_over 0
    foreach offender [lsort -integer -decreasing -index 1 $offenders] {
      set i [lindex $offender 0]
      lassign $place($i) x y orient
      ddrc_spacing_take $i
      set score [ddrc_spacing_score $i $x $y]
      set best [list $x $y $orient]
      set best_weight [expr {$score eq "" || [lindex $score 0] ? 1000000 : [lindex $score 1]}]
      foreach offset $offsets {
        if {!$best_weight} break
        lassign $offset distance sites rows
        set new_x [expr {$x + $sites * $site}]
        set new_y [expr {$y + $rows * $height}]
        set score [ddrc_spacing_score $i $new_x $new_y]
        if {$score eq "" || [lindex $score 0] || [lindex $score 1] >= $best_weight} continue
        set best [list $new_x $new_y [lindex $score 2]]
        set best_weight [lindex $score 1]
      }
      ddrc_move_clock_cell $i {*}$best
      ddrc_spacing_put $i {*}$best
      if {[lrange $best 0 1] ne [list $x $y]} {
        incr moved
      }
      if {$best_weight} {
        incr left_over
      }
    }
    utl::info FLW 935 "Clock spacing round $round: [llength $offenders] cells out of place, $moved moved, $left_over not clear."
  }
  ddrc_pad_clock_cells
  detailed_placement

  # RESULT
  lassign [ddrc_clock_spacing_report "after spacing"] pairs hits
  set clock_names [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set clock_names [$inst($i) getName] 1
  }
  set clock_moves {}
  set logic_moves {}
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if {![dict exists $start $name]} continue
    set box [$cell getBBox]
    lassign [dict get $start $name] x y
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
    if {$distance == 0} continue
    if {[dict exists $clock_names $name]} {
      lappend clock_moves $distance
    } else {
      lappend logic_moves $distance
    }
  }
  foreach {label moves} [list "clock cells" $clock_moves "other cells" $logic_moves] {
    if {[llength $moves]} {
      utl::info FLW 936 "Spacing moved [llength $moves] $label, [format %.2f [expr {[tcl::mathfunc::max {*}$moves]}]] um at most,\
        [format %.2f [expr {[::tcl::mathop::+ {*}$moves] / [llength $moves]}]] um on average."
    }
  }
  return [list $pairs $hits]
}

proc ddrc_clock_spacing_report {label} {
  namespace upvar ddrc_spacing count count diode diode input input
  ddrc_clock_units 0
  ddrc_spacing_setup
  lassign [ddrc_spacing_counts] pairs hits stretched long_hits
  set bare 0
  for {set i 0} {$i < $count} {incr i} {
    if {$input($i) ne "NULL" && $diode($i) eq "NULL"} {
      incr bare
    }
  }
  utl::info FLW 933 "Clock cells $label: $count cells, $pairs pairs with meeting windows, $hits windows on a via\
    stack ($long_hits of them on pins over 2.8 um), $stretched cells beside a grid pad, $bare inputs without a diode."
  if {$pairs} {
    utl::warn FLW 937 "$pairs pairs of clock cells $label have meeting windows."
  }
  return [list $pairs $hits $bare]
}
