set ::ddrc_return_macro sky130_sram_2kbyte_1rw1r_32x512_8
set ::ddrc_write_macro sky130_sram_1kbyte_1rw1r_32x256_8

proc ddrc_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ddrc_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro instances of one master, in slice order. The slice index is the only
# part of their names that differs, so a sort by name is a sort by slice.
proc ddrc_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Macro rows and columns from the core outline. Return slices sit on the
# south pin band and write slices under the north one, with their top edges
# 0.8 um above a multiple of 6.9 um. Columns are equal, with a gap at
# mid-length half as wide again as the other two.
proc ddrc_floorplan_geometry {} {
  set ddrc_return_macro $::ddrc_return_macro
  set ddrc_write_macro $::ddrc_write_macro
  set db [ord::get_db]
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [ddrc_um [$core xMin]]
  set core_y0 [ddrc_um [$core yMin]]
  set core_x1 [ddrc_um [$core xMax]]
  set core_y1 [ddrc_um [$core yMax]]

  set return_master [$db findMaster $ddrc_return_macro]
  set write_master [$db findMaster $ddrc_write_macro]
  set return_width [ddrc_um [$return_master getWidth]]
  set return_height [ddrc_um [$return_master getHeight]]
  set write_width [ddrc_um [$write_master getWidth]]
  set write_height [ddrc_um [$write_master getHeight]]

  set site 0.46
  set grid 6.9
  set west_end $::env(DDRC_WEST_END)
  set east_end $::env(DDRC_EAST_END)
  set south_band $::env(DDRC_SOUTH_BAND)
  set north_band $::env(DDRC_NORTH_BAND)

  set spare [expr {$core_x1 - $core_x0 - $west_end - $east_end - 4 * $return_width}]
  set gap [expr {$spare / 3.5}]
  set middle_gap [expr {1.5 * $gap}]
  if {$gap < $::env(DDRC_CHANNEL_MIN)} {
    utl::error FLW 901 "Column gap [format %.1f $gap] um is under $::env(DDRC_CHANNEL_MIN) um, the core is too narrow."
  }

  set return_top [expr {ceil(($core_y0 + $south_band + $return_height - 0.8) / $grid) * $grid + 0.8}]
  set return_y [expr {$return_top - $return_height}]
  set write_top [expr {floor(($core_y1 - $north_band - 0.8) / $grid) * $grid + 0.8}]
  set write_y [expr {$write_top - $write_height}]
  if {$write_y - $return_top < 100.0} {
    utl::error FLW 902 "Centre band [format %.1f [expr {$write_y - $return_top}]] um is too low."
  }

  set columns {}
  set x [expr {$core_x0 + $west_end}]
  foreach step [list $gap $middle_gap $gap 0.0] {
    set return_x [expr {$core_x0 + ceil(($x - $core_x0) / $site - 1e-6) * $site}]
    set centre [expr {$return_x + $return_width / 2.0}]
    set write_x [expr {$core_x0 + round(($centre - $write_width / 2.0 - $core_x0) / $site) * $site}]
    lappend columns [dict create return_x $return_x write_x $write_x centre $centre]
    set x [expr {$x + $return_width + $step}]
  }

  return [dict create \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    return_size [list $return_width $return_height] \
    write_size [list $write_width $write_height] \
    return_y $return_y write_y $write_y \
    gap $gap middle_gap $middle_gap \
    columns $columns]
}
