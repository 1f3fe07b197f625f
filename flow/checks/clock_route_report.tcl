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

set nets [ddrc_trunk_nets]
set exceptions 0
set total_length 0
set report [open $::env(CLOCK_ROUTE_TABLE) w]
puts $report [format "%-60s %-14s %10s %6s %s" net rule length_um wrong exceptions]
foreach net $nets {
  set problems {}
  set rule [$net getNonDefaultRule]
  set named [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  if {$rule eq "NULL"} {
    lappend problems "no non-default rule"
  }

  # WIRES
  # Every routed segment must lie on an allowed layer at the rule's width.
  # Vias and their landing pads are not segments.
  set wire [$net getWire]
  set length 0
  set wrong 0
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
        set length [expr {$length + max([$box getDX], [$box getDY])}]
        if {$layer ni $layers} {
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
  set total_length [expr {$total_length + $length}]
  set problems [lsort -unique $problems]
  if {[llength $problems]} {
    incr exceptions
  }
  puts $report [format "%-60s %-14s %10.1f %6d %s" [$net getName] $named [ord::dbu_to_microns $length] $wrong [join $problems ", "]]
}
close $report

puts "[llength $nets] clock nets above the leaf buffers, [format %.0f [ord::dbu_to_microns $total_length]] um routed, $exceptions with exceptions"
if {![llength $nets] || $exceptions} {
  set shown 0
  set channel [open $::env(CLOCK_ROUTE_TABLE)]
  gets $channel
  while {[gets $channel line] >= 0 && $shown < 10} {
    if {[regexp {\S+\s+\S+\s+\S+\s+\d+\s+\S} $line]} {
      puts "  $line"
      incr shown
    }
  }
  close $channel
  puts "CLOCK ROUTE REPORT FAIL ($exceptions)"
  exit 1
}
puts "CLOCK ROUTE REPORT PASS"
