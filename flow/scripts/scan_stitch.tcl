set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_common.tcl]

# The scan enable is taken after the port buffer where there is one.
set ::ddrc_scan_en [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$::ddrc_scan_en getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [ddrc_is_buffer [[lindex $loads 0] getInst]]} {
  set ::ddrc_scan_en [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# SCAN FLOPS BY CLOCK
set flops [dict create ctl_clk {} ring_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
  lassign [ddrc_source_port [[$inst findITerm CLK] getNet]] clock inverted
  if {![dict exists $flops $clock]} {
    utl::error FLW 940 "[$inst getName] is clocked from '$clock', which has no chain."
  }
  if {$inverted || [regexp {__s(e)?df[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]} {
    utl::error FLW 941 "[$inst getName] is clocked on the falling edge, which the chains do not order."
  }
  dict lappend flops $clock $inst

  if {[ddrc_first_stage $inst $clock]} {
    lappend first_stages $inst
  }
}

proc ddrc_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lower half eastward, upper half westward.
proc ddrc_loop_order {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [concat [ddrc_location $inst] [list $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach entry [lsort -integer -index 0 [lrange $placed 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lrange $placed $half end]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# CHAINS
# Eight chains on ctl_clk in bands from south to north, and one on ring_clk.
# All scan pins are on the west edge, so each chain runs east in the lower
# half of its band and comes back west in the upper half.
set ctl_flops {}
foreach inst [dict get $flops ctl_clk] {
  lappend ctl_flops [concat [ddrc_location $inst] [list $inst]]
}
set ctl_flops [lsort -integer -index 1 $ctl_flops]
set ctl_chains [expr {$::env(DDRC_SCAN_CHAINS) - 1}]
set chains {}
set count [llength $ctl_flops]
for {set chain 0} {$chain < $ctl_chains} {incr chain} {
  set first [expr {$chain * $count / $ctl_chains}]
  set last [expr {($chain + 1) * $count / $ctl_chains - 1}]
  set band {}
  foreach entry [lrange $ctl_flops $first $last] {
    lappend band [lindex $entry 2]
  }
  lappend chains [ddrc_loop_order $band]
}
lappend chains [ddrc_loop_order [dict get $flops ring_clk]]

proc ddrc_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc ddrc_add_buffer {name location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc ddrc_port_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The RTL ties scan_out low. The tie, and a port buffer after it, are taken
# off the port before the chain drives it.
proc ddrc_free_output {bterm} {
  set net [$bterm getNet]
  set driver [ddrc_output_iterm $net]
  while {$driver ne "NULL" && [ddrc_is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set net [[ddrc_input_iterm $buffer] getNet]
    set driver [ddrc_output_iterm $net]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} {
      utl::error FLW 942 "[$bterm getName] is driven by [$tie getName], not by a tie."
    }
    $driver disconnect
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  return $net
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {![llength $order]} {
    utl::error FLW 943 "Scan chain $chain has no flops."
  }

  # Move a first synchroniser stage away from the end of the chain.
  set tail [expr {[llength $order] - 1}]
  while {[lsearch -exact $first_stages [lindex $order $tail]] >= 0 && $tail > 0} {
    incr tail -1
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set head_net [ddrc_new_net "scan_chain_${chain}_in"]
  ddrc_add_buffer "scan_in_buffer_$chain" [ddrc_port_location $scan_in] [$scan_in getNet] $head_net

  set previous $head_net
  set index 0
  foreach inst $order {
    [$inst findITerm SCE] connect $::ddrc_scan_en
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [ddrc_new_net "scan_chain_${chain}_q$index"]
      $q connect $previous
    }
    incr index
  }

  set out_net [ddrc_free_output $scan_out]
  if {$out_net eq [$scan_out getNet]} {
    ddrc_add_buffer "scan_out_buffer_$chain" [ddrc_port_location $scan_out] $previous $out_net
  } else {
    # A port buffer is left from buffer_ports: the chain feeds its input.
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    odb::dbNet_destroy $out_net
  }
  utl::info FLW 944 "Scan chain $chain: [llength $order] flops on [ddrc_clock_of [lindex $order 0]]."
}

# SCAN ENABLE TREE
# Left as one net, the scan enable reaches every flop and clock gate from
# the west edge, and repair_design strings it into a chain some 70 buffers
# deep. A tree is built instead: sinks are grouped by tile, at most 16 to a
# buffer, and the tiles grow fourfold at each level up to the port.
proc ddrc_buffer_tree {root sinks} {
  set block [ord::get_db_block]
  set tile [expr {100 * [$block getDbUnitsPerMicron]}]
  set level 0
  while {[llength $sinks] > 16} {
    set tiles [dict create]
    foreach sink $sinks {
      lassign $sink x y iterm
      dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" $sink
    }
    set parents {}
    set index 0
    dict for {key members} $tiles {
      set members [lsort -integer -index 0 $members]
      for {set first 0} {$first < [llength $members]} {incr first 16} {
        set group [lrange $members $first [expr {$first + 15}]]
        set sum_x 0
        set sum_y 0
        foreach member $group {
          incr sum_x [lindex $member 0]
          incr sum_y [lindex $member 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set net [ddrc_new_net "scan_enable_${level}_$index"]
        foreach member $group {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        set buffer [ddrc_add_buffer "scan_enable_buffer_${level}_$index" [list $x $y] $root $net]
        lappend parents [list $x $y [$buffer findITerm A]]
        incr index
      }
    }
    utl::info FLW 945 "Scan enable tree level $level: $index buffers."
    set sinks $parents
    set tile [expr {$tile * 4}]
    incr level
  }
}

set sinks {}
foreach iterm [$::ddrc_scan_en getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [ddrc_location [$iterm getInst]] x y
  lappend sinks [list $x $y $iterm]
}
ddrc_buffer_tree $::ddrc_scan_en $sinks

# New buffers, and those from buffer_ports and timing-driven placement, join
# the supply nets.
global_connect
