source [file join [file dirname [info script]] .. scripts clock_common.tcl]

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FAULT_TCL)] && $::env(CHECK_FAULT_TCL) ne ""} {
  source $::env(CHECK_FAULT_TCL)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layers $::env(CLOCK_ROUTE_LAYERS)

# The rule's width is twice the minimum width of each layer.
set widths [dict create]
foreach name $layers {
  dict set widths $name [expr {2 * [[$tech findLayer $name] getWidth]}]
}

# PIN-ACCESS STUBS
# Below the clock layers a net may only have its via stacks and a stub at
# each pin: a segment of at most one cell row plus the wire's end
# extensions (2.86 um), lying within that distance of a pin of the net.
set stub_layers {met1 met2}
set stub_max [ord::microns_to_dbu 2.86]

proc near_pin {box pins reach} {
  foreach pin $pins {
    if {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach &&
        [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set nets [ddrc_trunk_nets]
set exceptions 0
set total_length 0
set stub_count 0
set stub_length 0
set long_count 0
set long_length 0
set longest 0
set report [open $::env(CLOCK_ROUTE_TABLE) w]
puts $report [format "%-60s %-14s %10s %6s %6s %s" net rule length_um stubs wrong exceptions]
foreach net $nets {
  set problems {}
  set rule [$net getNonDefaultRule]
  set named [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  if {$rule eq "NULL"} {
    lappend problems "no non-default rule"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }

  # WIRES
  # Every routed segment must lie on an allowed layer at the rule's width,
  # or be a stub at a pin. Vias and their landing pads are not segments.
  set wire [$net getWire]
  set length 0
  set stubs 0
  set wrong 0
  set beyond [dict create]
  if {$wire eq "NULL"} {
    lappend problems "not routed"
  } else {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set width [expr {min([$box getDX], [$box getDY])}]
        set segment [expr {max([$box getDX], [$box getDY])}]
        set length [expr {$length + $segment}]
        if {$layer in $stub_layers} {
          if {$segment <= $stub_max && [near_pin $box $pins $stub_max]} {
            incr stubs
            set stub_length [expr {$stub_length + $segment}]
            continue
          }
          incr wrong
          incr long_count
          set long_length [expr {$long_length + $segment}]
          set longest [expr {max($longest, $segment)}]
          if {![dict exists $beyond $layer]} {
            dict set beyond $layer {0 0}
          }
          lassign [dict get $beyond $layer] count most
          dict set beyond $layer [list [incr count] [expr {max($most, $segment)}]]
        } elseif {$layer ni $layers} {
          incr wrong
          lappend problems "segment on $layer"
        } elseif {$width < [dict get $widths $layer]} {
          incr wrong
          lappend problems "[ord::dbu_to_microns $width] um wide on $layer"
        }
      }
    }
    if {$length == 0} {
      lappend problems "no routed segment"
    }
  }
  dict for {layer entry} $beyond {
    lassign $entry count most
    lappend problems "$count beyond a stub, longest segment on $layer [format %.2f [ord::dbu_to_microns $most]] um"
  }
  set total_length [expr {$total_length + $length}]
  incr stub_count $stubs
  set problems [lsort -unique $problems]
  if {[llength $problems]} {
    incr exceptions
  }
  puts $report [format "%-60s %-14s %10.1f %6d %6d %s" [$net getName] $named [ord::dbu_to_microns $length] \
    $stubs $wrong [join $problems ", "]]
}
close $report

puts "[llength $nets] clock nets above the leaf buffers, [format %.0f [ord::dbu_to_microns $total_length]] um routed, $exceptions with exceptions"
puts [format "  met1/met2: %d stubs (%.1f um), %d other segments (%.1f um, longest %.2f um)" $stub_count \
  [ord::dbu_to_microns $stub_length] $long_count [ord::dbu_to_microns $long_length] [ord::dbu_to_microns $longest]]
if {![llength $nets] || $exceptions} {
  set shown 0
  set channel [open $::env(CLOCK_ROUTE_TABLE)]
  gets $channel
  while {[gets $channel line] >= 0 && $shown < 10} {
    if {[regexp {\S+\s+\S+\s+\S+\s+\d+\s+\d+\s+\S} $line]} {
      puts "  $line"
      incr shown
    }
  }
  close $channel
  puts "CLOCK ROUTE REPORT FAIL ($exceptions)"
  exit 1
}
puts "CLOCK ROUTE REPORT PASS"
