source [file join [file dirname [info script]] floorplan_geometry.tcl]

set geometry [ddrc_floorplan_geometry]
set columns [dict get $geometry columns]
set block [ord::get_db_block]
set return_slices [ddrc_macros $::ddrc_return_macro]
set write_slices [ddrc_macros $::ddrc_write_macro]
if {[llength $return_slices] != 4 || [llength $write_slices] != 4} {
  utl::error FLW 920 "Expected four return and four write SRAMs, found [llength $return_slices] and [llength $write_slices]."
}

# COLUMNS
# Column N holds return slice N (R0, din0 facing the DFI pins) and write
# slice N above it (MX, din0 facing the north pins). Both dout1 edges face
# the centre band.
for {set column 0} {$column < 4} {incr column} {
  set place [lindex $columns $column]
  foreach {inst x y orient} [list \
      [lindex $return_slices $column] [dict get $place return_x] [dict get $geometry return_y] R0 \
      [lindex $write_slices $column] [dict get $place write_x] [dict get $geometry write_y] MX] {
    $inst setOrient $orient
    $inst setLocation [ddrc_dbu $x] [ddrc_dbu $y]
    $inst setPlacementStatus FIRM
    utl::info FLW 921 "Slice $column [$inst getName] $orient at ([format %.2f $x], [format %.2f $y])."
  }
}

# CHANNEL BLOCKAGES
# The placer would fill the channels beside the SRAMs with logic and leave
# the routes to the pins no room at the channel mouths. Soft blockages keep
# global placement out and still let repair put buffers there.
lassign [dict get $geometry return_size] return_width return_height
lassign [dict get $geometry write_size] write_width write_height
set halo $::env(DDRC_MACRO_HALO_X)
foreach {row_y row_height row_width key} [list \
    [dict get $geometry return_y] $return_height $return_width return_x \
    [dict get $geometry write_y] $write_height $write_width write_x] {
  for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[dict get [lindex $columns $column] $key] + $row_width + $halo}]
    set x1 [expr {[dict get [lindex $columns [expr {$column + 1}]] $key] - $halo}]
    set blockage [odb::dbBlockage_create $block [ddrc_dbu $x0] [ddrc_dbu $row_y] \
      [ddrc_dbu $x1] [ddrc_dbu [expr {$row_y + $row_height}]]]
    $blockage setSoft
  }
}
