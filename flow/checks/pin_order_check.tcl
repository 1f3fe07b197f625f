read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FAULT_TCL)] && $::env(CHECK_FAULT_TCL) ne ""} {
  source $::env(CHECK_FAULT_TCL)
}

set block [ord::get_db_block]
set die_y [[$block getDieArea] yMin]

set order {}
set channel [open $::env(PIN_ORDER_CSV)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "position,*" $line] || [string trim $line] eq ""} continue
  lappend order [lindex [split $line ,] 1]
}
close $channel

set failures {}
set placed {}
foreach pin $order {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    lappend failures "$pin is not a port"
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] != $die_y} {
    lappend failures "$pin is not on the south edge"
  }
  lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Every DFI port must be in the list.
foreach bterm [$block getBTerms] {
  if {[string match dfi_* [$bterm getName]] && [lsearch -exact $order [$bterm getName]] < 0} {
    lappend failures "[$bterm getName] is not in [file tail $::env(PIN_ORDER_CSV)]"
  }
}

set by_x [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
set listed [lmap entry $placed {lindex $entry 0}]
for {set index 0} {$index < [llength $listed]} {incr index} {
  if {[lindex $by_x $index] ne [lindex $listed $index]} {
    lappend failures "position $index from the west is [lindex $by_x $index], the list has [lindex $listed $index]"
    break
  }
}

puts "[llength $placed] DFI pins of [llength $order] listed"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL  $failure"
  }
  puts "PIN ORDER CHECK FAIL ([llength $failures])"
  exit 1
}
puts "PIN ORDER CHECK PASS"
