proc ddrc_is_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$|__(clk)?inv_[0-9]+$|__clkinvlp_[0-9]+$|__bufinv_[0-9]+$|__(dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc ddrc_output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ddrc_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that drives a net through buffers, inverters and clock gates,
# with the number of inversions; "" when a register or a constant drives it.
proc ddrc_source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [ddrc_output_iterm $net]
    if {$driver eq "NULL"} {
      return [list "" 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[ddrc_is_buffer $inst]} {
      if {[string match *inv* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[ddrc_input_iterm $inst] getNet]
    } else {
      return [list "" 0]
    }
    if {$net eq "NULL"} {
      return [list "" 0]
    }
  }
  return [list "" 0]
}

# The register that drives a net through buffers, or NULL.
proc ddrc_driving_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [ddrc_output_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![ddrc_is_buffer $inst]} {
      return NULL
    }
    set net [[ddrc_input_iterm $inst] getNet]
  }
  return NULL
}

proc ddrc_clock_of {inst} {
  return [lindex [ddrc_source_port [[$inst findITerm CLK] getNet]] 0]
}

# A first synchroniser stage takes its data from a register of the other
# clock, or its reset straight from a reset pin with constant data.
proc ddrc_first_stage {inst clock} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set source [ddrc_driving_register $data]
  if {$source ne "NULL"} {
    return [expr {[ddrc_clock_of $source] ne $clock}]
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  return [expr {[lindex [ddrc_source_port [$reset getNet]] 0] in {ctl_rst_n ring_rst_n}}]
}
