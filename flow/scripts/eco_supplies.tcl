# SUPPLY PINS OF KEPT CELLS
# Global connection skips cells under dont_touch, and the clock tree's
# delay cells were put under it before the tree stage connected their
# supplies. Every cell gets its supply pins here, and keeps its dont_touch.
read_db $::env(ECO_SUPPLY_ODB)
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
write_db $::env(ECO_SUPPLY_ODB)
