# SUPPLY PINS OF KEPT CELLS
# Global connection skips cells under dont_touch. The ECO's new cells, and
# on databases built before the tree stage connected kept cells, the
# tree's delay cells, get their supply pins here and keep their dont_touch.
read_db $::env(ECO_SUPPLY_ODB)
source [file join [file dirname [info script]] clock_common.tcl]
ddrc_connect_supplies
write_db $::env(ECO_SUPPLY_ODB)
