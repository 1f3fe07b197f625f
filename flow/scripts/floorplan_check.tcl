source [file join [file dirname [info script]] floorplan_geometry.tcl]
source [file join [file dirname [info script]] scan_common.tcl]

read_db $::env(FLOORPLAN_CHECK_ODB)
set block [ord::get_db_block]
set ::ddrc_failures 0

proc ddrc_expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr ::ddrc_failures
  }
}

# FLOW SETTINGS
set settings [dict create]
set channel [open $::env(FLOORPLAN_CHECK_SETTINGS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CORNERS DDRC_WEST_END DDRC_CHANNEL_MIN DDRC_SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    dict set settings $name ""
  }
}

ddrc_expect {[dict get $settings MIN_ROUTING_LAYER] eq "met1"} \
  "MIN_ROUTING_LAYER is met1 ([dict get $settings MIN_ROUTING_LAYER])"
ddrc_expect {[dict get $settings MAX_ROUTING_LAYER] eq "met4"} \
  "MAX_ROUTING_LAYER is met4, signals stay off met5 ([dict get $settings MAX_ROUTING_LAYER])"
ddrc_expect {[dict get $settings MIN_CLK_ROUTING_LAYER] in {met3 met4}} \
  "MIN_CLK_ROUTING_LAYER is met3 or met4 ([dict get $settings MIN_CLK_ROUTING_LAYER])"
ddrc_expect {"slow" in [dict get $settings CORNERS] && "fast" in [dict get $settings CORNERS]} \
  "CORNERS has slow and fast ([dict get $settings CORNERS])"
ddrc_expect {[string is double -strict [dict get $settings DDRC_WEST_END]] && [dict get $settings DDRC_WEST_END] >= 250} \
  "DDRC_WEST_END is at least 250 um ([dict get $settings DDRC_WEST_END])"
ddrc_expect {[string is double -strict [dict get $settings DDRC_CHANNEL_MIN]] && [dict get $settings DDRC_CHANNEL_MIN] >= 150} \
  "DDRC_CHANNEL_MIN is at least 150 um ([dict get $settings DDRC_CHANNEL_MIN])"
ddrc_expect {[dict get $settings DDRC_SCAN_CHAINS] eq "9"} \
  "DDRC_SCAN_CHAINS is 9 ([dict get $settings DDRC_SCAN_CHAINS])"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_x0 [ddrc_um [$core xMin]]
set core_y0 [ddrc_um [$core yMin]]
set core_x1 [ddrc_um [$core xMax]]
set core_y1 [ddrc_um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ddrc_um [$master getWidth]] * [ddrc_um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
ddrc_expect {abs($utilization - 45.0) <= 2.0} \
  "utilization [format %.1f $utilization]% is within 45 +- 2"
ddrc_expect {abs($core_width / $core_height - 3.5) <= 0.05} \
  "core [format %.0f $core_width] x [format %.0f $core_height] um has aspect ratio 3.5"

# MACROS
set return_slices [ddrc_macros $::ddrc_return_macro]
set write_slices [ddrc_macros $::ddrc_write_macro]
ddrc_expect {[llength $return_slices] == 4 && [llength $write_slices] == 4} \
  "four return and four write SRAMs"

proc ddrc_box {inst} {
  set box [$inst getBBox]
  return [list [ddrc_um [$box xMin]] [ddrc_um [$box yMin]] [ddrc_um [$box xMax]] [ddrc_um [$box yMax]]]
}

set return_boxes {}
foreach inst $return_slices {
  lappend return_boxes [ddrc_box $inst]
  ddrc_expect {[$inst getOrient] eq "R0"} "[$inst getName] is R0"
}
set write_boxes {}
foreach inst $write_slices {
  lappend write_boxes [ddrc_box $inst]
  ddrc_expect {[$inst getOrient] eq "MX"} "[$inst getName] is MX"
}

foreach row {return write} boxes [list $return_boxes $write_boxes] {
  set bottoms [lsort -unique -real [lmap box $boxes {lindex $box 1}]]
  ddrc_expect {[llength $bottoms] == 1} "$row slices share one row"
  foreach box $boxes {
    set top [lindex $box 3]
    set offset [expr {fmod($top - 0.8 + 1e-6, 6.9)}]
    ddrc_expect {$offset < 0.01} "$row slice top edge [format %.2f $top] um is 0.8 um above a multiple of 6.9 um"
  }
  for {set column 0} {$column < [llength $boxes] - 1} {incr column} {
    set gap [expr {[lindex $boxes [expr {$column + 1}] 0] - [lindex $boxes $column 2]}]
    dict set gaps $row $column $gap
    ddrc_expect {$gap >= 150.0} "$row gap between columns $column and [expr {$column + 1}] is [format %.0f $gap] um, at least 150"
  }
  ddrc_expect {[lindex $boxes 0 0] - $core_x0 >= 249.99} \
    "west end before the $row row is [format %.0f [expr {[lindex $boxes 0 0] - $core_x0}]] um, at least 250"
}
ddrc_expect {[dict get $gaps return 1] > [dict get $gaps return 0] && [dict get $gaps return 1] > [dict get $gaps return 2]} \
  "the gap at mid-length is the widest"
ddrc_expect {[lindex $return_boxes 0 3] < [lindex $write_boxes 0 1]} "return row lies south of the write row"

for {set column 0} {$column < 4} {incr column} {
  set return_centre [expr {([lindex $return_boxes $column 0] + [lindex $return_boxes $column 2]) / 2.0}]
  set write_centre [expr {([lindex $write_boxes $column 0] + [lindex $write_boxes $column 2]) / 2.0}]
  ddrc_expect {abs($return_centre - $write_centre) < 1.0} "column $column stacks return and write slice $column"
}

# KEEP-OUTS
set soft 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x0 [ddrc_um [$box xMin]]
  set x1 [ddrc_um [$box xMax]]
  foreach row {return write} boxes [list $return_boxes $write_boxes] {
    for {set column 0} {$column < 3} {incr column} {
      if {$x0 >= [lindex $boxes $column 2] && $x1 <= [lindex $boxes [expr {$column + 1}] 0] &&
          [ddrc_um [$box yMin]] <= [lindex $boxes $column 1] + 1.0 && [ddrc_um [$box yMax]] >= [lindex $boxes $column 3] - 1.0} {
        incr soft
      }
    }
  }
}
ddrc_expect {$soft == 6} "soft blockages fill the six channels beside the SRAMs ($soft)"

set west_macros 0
foreach inst [concat $return_slices $write_slices] {
  if {[lindex [ddrc_box $inst] 0] < $core_x0 + 249.99} {
    incr west_macros
  }
}
ddrc_expect {$west_macros == 0} "no SRAM in the west end"

# PINS
set die [$block getDieArea]
proc ddrc_pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side west
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

set wrong_side {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    dfi_* {set side south}
    req_* - wd_* - rsp_* {set side north}
    default {set side west}
  }
  if {[ddrc_pin_side $bterm] ne $side} {
    lappend wrong_side $name
  }
  incr pins
}
ddrc_expect {![llength $wrong_side]} \
  "$pins pins on their sides, DFI south, fabric north, the rest west ([lrange $wrong_side 0 4])"

set order {}
set channel [open $::env(DDRC_DFI_ORDER)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "position,*" $line]} continue
  lappend order [lindex [split $line ,] 1]
}
close $channel
set placed {}
foreach pin $order {
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    lappend placed [list $pin [[$bterm getBBox] xMin]]
  }
}
set by_x [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
ddrc_expect {$by_x eq $order} "south pins follow the PHY order of [file tail $::env(DDRC_DFI_ORDER)] west to east"

foreach {pattern column_of} {
  {dfi_[a-z_]+_p([0-3])} dfi
  {wd_data\[([0-9]+)\]} data
  {rsp_data\[([0-9]+)\]} data
} {
  set stray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${pattern}" $name -> index]} continue
    if {[regexp {^dfi_(address|bank|ras_n|cas_n|we_n|cs_n|cke|odt|reset_n)_} $name]} continue
    set column [expr {$column_of eq "dfi" ? $index : $index / 32}]
    set box [$bterm getBBox]
    set x [ddrc_um [$box xMin]]
    if {$x < [lindex $return_boxes $column 0] || $x > [lindex $return_boxes $column 2]} {
      lappend stray $name
    }
  }
  ddrc_expect {![llength $stray]} "data pins of $pattern lie within their columns ([lrange $stray 0 3])"
}

set outside {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(req_|dfi_(address|bank|ras_n|cas_n|we_n|cs_n|cke|odt|reset_n|init))} $name]} continue
  set x [ddrc_um [[$bterm getBBox] xMin]]
  if {$x < [lindex $return_boxes 1 2] || $x > [lindex $return_boxes 2 0]} {
    lappend outside $name
  }
}
ddrc_expect {![llength $outside]} "request and DFI command pins lie at mid-length ([lrange $outside 0 3])"

# POWER
# Straps are the supply shapes longer than 20 um. Via stacks also leave short
# shapes on met2 and met3, which are not straps.
set layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {max([$wire getDX], [$wire getDY]) > [ddrc_dbu 20.0]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $layers]]
ddrc_expect {$supply_layers eq {met1 met4 met5}} "supply straps on met1 rails and met4 and met5 only ($supply_layers)"

set feed_sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set side [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
      if {abs([$box xMin] - [$die xMin]) > 10 && abs([$box xMax] - [$die xMax]) > 10} {
        set side inside
      }
      dict set feed_sides "$layer $side" 1
    }
  }
}
ddrc_expect {[lsort [dict keys $feed_sides]] eq {{met5 east} {met5 west}}} \
  "supply pins on met5 at the west and east ends ([lsort [dict keys $feed_sides]])"

# SCAN CHAINS
# Each chain is traced from its scan_in pin through buffers, from Q to the
# next SCD, until it reaches its scan_out pin.
proc ddrc_scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[ddrc_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s(e)?df} $master]} {
    incr scan_flops
  } elseif {[regexp {__(e)?df} $master]} {
    incr plain_flops
  }
}
ddrc_expect {$plain_flops == 0} "every flop is a scan flop ($scan_flops scan, $plain_flops plain)"

set chained 0
set chain_summary {}
for {set chain 0} {$chain < 9} {incr chain} {
  set expected [expr {$chain < 8 ? "ctl_clk" : "ring_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    ddrc_expect 0 "chain $chain has a scan_in pin"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks [dict create]
  set ending ""
  set last NULL
  set broken ""
  while {1} {
    set loads [ddrc_scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    set last $object
    incr length
    dict set clocks [ddrc_clock_of $last] 1
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      set broken "chain stops at [$last getName]"
      break
    }
  }
  incr chained $length
  ddrc_expect {$broken eq "" && $ending eq "scan_out\[$chain\]"} \
    "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops$broken)"
  ddrc_expect {[dict keys $clocks] eq $expected} "chain $chain is on $expected only ([dict keys $clocks])"
  if {$last ne "NULL"} {
    ddrc_expect {![ddrc_first_stage $last $expected]} "chain $chain does not end on a first synchroniser stage"
  }
}
ddrc_expect {$chained == $scan_flops} "the chains hold all $scan_flops scan flops ($chained)"

if {$::ddrc_failures} {
  puts "FLOORPLAN CHECK FAIL ($::ddrc_failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
