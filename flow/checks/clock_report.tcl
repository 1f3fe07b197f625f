source [file join [file dirname [info script]] .. scripts clock_common.tcl]

set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
read_liberty $::env(DDRC_CELL_LIB)/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(DDRC_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)
if {[info exists ::env(CHECK_FAULT_TCL)] && $::env(CHECK_FAULT_TCL) ne ""} {
  source $::env(CHECK_FAULT_TCL)
}

# PARASITICS
# A routed database comes with the final stage's extraction. Earlier ones
# are estimated from placement, with the platform's wire values.
source $::env(DDRC_SET_RC)
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS OF THE MODE
# The committed SDC is read as sign-off reads it, with the tree built.
set ::clock_tree_built 1
unset -nocomplain ::env(DDRC_SDC_MODE)
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

proc ddrc_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ddrc_worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set failures 0
set skew_limit $::env(CLOCK_SKEW_MAX)
set insertion_limit $::env(CLOCK_INSERTION_MAX)
set slew_limit $::env(CLOCK_SLEW_MAX)

foreach port {ctl_clk ring_clk} {
  set nets [ddrc_clock_nets $port]
  if {![dict size $nets]} {
    puts "FAIL  $mode $corner $port: no clock net found"
    incr failures
    continue
  }

  # INSERTION DELAY AND SKEW
  # Sinks are the register and macro clock pins. A clock gate is a node of
  # the tree, not a sink.
  set late {}
  set early {}
  set slews {}
  set buffers 0
  set gates 0
  dict for {net parent} $nets {
    set driver [ddrc_output_iterm $net]
    if {$driver ne "NULL"} {
      if {[ddrc_is_buffer [$driver getInst]]} {
        incr buffers
      } elseif {[string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
        incr gates
      }
    }
    foreach iterm [$net getITerms] {
      set pin [ddrc_pin $iterm]
      if {$pin eq "NULL"} {
        puts "FAIL  $mode $corner $port: [[$iterm getInst] getName] has no timing pin"
        incr failures
        continue
      }
      lappend slews [list [ddrc_worst_slew $pin] [get_full_name $pin]]
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # Antenna diodes on clock nets are loads, not sinks.
      if {[ddrc_is_buffer $inst] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set port_pin [sta::find_pin $port]
  lappend slews [list [ddrc_worst_slew $port_pin] $port]

  set late [lsort -real -index 0 $late]
  set early [lsort -real $early]
  set insertion [lindex $late end 0]
  set late_spread [expr {$insertion - [lindex $late 0 0]}]
  set early_spread [expr {[lindex $early end] - [lindex $early 0]}]
  set skew [expr {max($late_spread, $early_spread)}]
  set slews [lsort -real -index 0 $slews]
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
      lappend over $entry
    }
  }

  puts [format "%-6s %-13s %-8s sinks %5d  buffers %4d  gates %3d  insertion %.3f ns (%s)  skew %.3f ns  slew %.3f ns (%s) of %d pins" \
    $mode $corner $port [llength $late] $buffers $gates $insertion [lindex $late end 1] $skew \
    [lindex $slews end 0] [lindex $slews end 1] [llength $slews]]

  # BRANCH FIGURES
  # Arrival by kind of sink (behind a gate, ungated, SRAM clock pin), the
  # worst slew at the gate outputs, and the worst input slew of each trunk
  # stage, so that the tree's equal depth can be read from the report.
  set behind_gate [dict create]
  dict for {net parent} $nets {
    set gated 0
    set walk $net
    while {$walk ne ""} {
      set driver [ddrc_output_iterm $walk]
      if {$driver ne "NULL" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
        break
      }
      set walk [dict get $nets $walk]
    }
    dict set behind_gate $net $gated
  }
  set kinds [dict create]
  set gate_slew {0.0 none}
  set stage_slew [dict create]
  dict for {net parent} $nets {
    set driver [ddrc_output_iterm $net]
    set gate_output [expr {$driver ne "NULL" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]}]
    foreach iterm [$net getITerms] {
      set pin [ddrc_pin $iterm]
      if {$pin eq "NULL"} continue
      set inst [$iterm getInst]
      set slew [ddrc_worst_slew $pin]
      if {$gate_output && $slew > [lindex $gate_slew 0]} {
        set gate_slew [list $slew [get_full_name $pin]]
      }
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(ctl_clk|ring_clk)_(pin|feeder|repeater|middle|half_[01]|centre|column_[0-9](_south|_north)?(_west|_east)?)_[0-9]+$} [$inst getName] -> clock stage]} {
        regsub {^(column|half)_[0-9]} $stage {\1} stage
        if {![dict exists $stage_slew $stage] || $slew > [dict get $stage_slew $stage]} {
          dict set stage_slew $stage $slew
        }
      }
      if {[ddrc_is_buffer $inst] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {[dict get $behind_gate $net]} {
        set kind gated
      } else {
        set kind ungated
      }
      dict lappend kinds $kind [get_property $pin arrival_max_rise]
    }
  }
  dict for {kind arrivals} $kinds {
    set arrivals [lsort -real $arrivals]
    puts [format "       %-8s %-8s %5d sinks, latest arrival from %.3f to %.3f ns" $port $kind [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  puts [format "       %-8s gate outputs: worst slew %.3f ns (%s)" $port {*}$gate_slew]
  set stages [list "port [format %.3f [ddrc_worst_slew $port_pin]]"]
  dict for {stage slew} $stage_slew {
    lappend stages "$stage [format %.3f $slew]"
  }
  puts "       $port input slew by trunk stage: [join $stages {, }]"

  if {$insertion > $insertion_limit} {
    puts "FAIL  $mode $corner $port: insertion delay [format %.3f $insertion] ns over $insertion_limit ns"
    incr failures
  }
  if {$skew > $skew_limit} {
    puts "FAIL  $mode $corner $port: skew [format %.3f $skew] ns over $skew_limit ns (late [format %.3f $late_spread], early [format %.3f $early_spread])"
    incr failures
  }
  if {[llength $over]} {
    puts "FAIL  $mode $corner $port: [llength $over] clock pins over $slew_limit ns slew, worst [lrange [lindex $over end] 0 1]"
    foreach entry [lrange [lreverse $over] 0 9] {
      puts [format "      %.3f ns  %s" {*}$entry]
    }
    incr failures
  }
}

if {$failures} {
  puts "CLOCK REPORT FAIL ($mode $corner, $failures)"
  exit 1
}
puts "CLOCK REPORT PASS ($mode $corner)"
