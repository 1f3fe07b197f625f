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
  return $nets
}

# The tree builder sizes its buffers without the clock slew limit, and some
# of its upper levels reached 0.8 ns at ss. Every clock driver whose loads
# see more than the target is sized up one step, a few rounds over.
proc ddrc_repair_clock_slew {target rounds} {
  set db [ord::get_db]
  set larger [dict create]
  foreach {from to} {clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16 \
      sdlclkp_1 sdlclkp_2 sdlclkp_2 sdlclkp_4} {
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
          $inst swapMaster [dict get $larger $master]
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

# Mean arrival at the register and macro clock pins below a net, through
# buffers and clock gates, with the number of pins and the latest arrival.
proc ddrc_mean_arrival {net} {
  set total 0.0
  set count 0
  set latest 0.0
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
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        incr count
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return [list [expr {$count ? $total / $count : 0.0}] $count $latest]
}

proc ddrc_output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers in front of the region buffers whose registers are reached early,
# one round at a time, until each region's mean arrival is within
# DDRC_BALANCE_STEP of the latest region mean of its clock.
proc ddrc_balance_regions {rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DDRC_DELAY_BUFFER)]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach net [$block getNets] {
      set name [$net getName]
      if {![regexp {^(ctl_clk)_(band|gates|direct|south|north|macros|far)_[0-9]+(_[0-9]+)?_out$|^(ring_clk)_(registers|gates|direct|macros|far)_out$} $name -> ctl kind1 part ring]} continue
      lassign [ddrc_mean_arrival $net] mean count latest
      if {!$count} continue
      dict set means [expr {$ctl ne "" ? $ctl : $ring}] $name [list $mean $latest]
    }
    set inserted 0
    dict for {clock regions} $means {
      set target [tcl::mathfunc::max {*}[lmap entry [dict values $regions] {lindex $entry 0}]]
      set latest [tcl::mathfunc::max {*}[lmap entry [dict values $regions] {lindex $entry 1}]]
      dict for {name entry} $regions {
        lassign $entry mean region_latest
        # A stage must not push the region's latest register past the
        # latest of the clock, which would widen the skew.
        if {$target - $mean < $::env(DDRC_BALANCE_STEP)} continue
        if {$region_latest + $::env(DDRC_BALANCE_STEP) > $latest} continue
        set region [$block findInst [string range $name 0 end-4]]
        set input [$region findITerm A]
        set upstream [$input getNet]
        set delay_name ${name}_delay_[incr ::ddrc_balance_count]
        set buffer [odb::dbInst_create $block $master $delay_name]
        set net [odb::dbNet_create $block ${delay_name}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $input disconnect
        $input connect $net
        set box [$region getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr inserted
      }
    }
    utl::info FLW 962 "Clock balance round $round: $inserted buffers in front of early regions."
    incr added $inserted
    if {!$inserted} {
      return $added
    }
  }
  utl::warn FLW 963 "Clock balance stopped after $rounds rounds with regions still early."
  return $added
}
