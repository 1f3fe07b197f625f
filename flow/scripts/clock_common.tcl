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
