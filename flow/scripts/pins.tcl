source [file join [file dirname [info script]] floorplan_geometry.tcl]

set geometry [ddrc_floorplan_geometry]
set columns [dict get $geometry columns]
lassign [dict get $geometry return_size] return_width return_height
set block [ord::get_db_block]
set die [$block getDieArea]
set ::ddrc_die [list [ddrc_um [$die xMin]] [ddrc_um [$die yMin]] [ddrc_um [$die xMax]] [ddrc_um [$die yMax]]]

set ::ddrc_pins_placed {}

# One group of pins along an edge, centred at a point. North and south pins
# sit on met2 tracks (0.46 um pitch) and west pins on met3 tracks (0.68 um).
proc ddrc_place_group {pins edge centre pitch} {
  lassign $::ddrc_die die_x0 die_y0 die_x1 die_y1
  set count [llength $pins]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      utl::error FLW 910 "Port $pin is not in the netlist."
    }
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south - north {
        set x [expr {0.23 + round(($along - 0.23) / 0.46) * 0.46}]
        set y [expr {$edge eq "south" ? $die_y0 : $die_y1}]
        place_pin -pin_name $pin -layer met2 -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary
      }
      west {
        set y [expr {0.34 + round(($along - 0.34) / 0.68) * 0.68}]
        place_pin -pin_name $pin -layer met3 -location [list $die_x0 $y] -pin_size {2.0 0.3} -force_to_die_boundary
      }
    }
    lappend ::ddrc_pins_placed $pin
    incr index
  }
}

proc ddrc_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set middle [expr {([dict get [lindex $columns 1] return_x] + $return_width + [dict get [lindex $columns 2] return_x]) / 2.0}]

# SOUTH EDGE, DFI IN THE PHY ORDER
set order [open $::env(DDRC_DFI_ORDER)]
set dfi_groups [dict create]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string match "position,*" $line]} continue
  lassign [split $line ,] position pin group
  dict lappend dfi_groups $group $pin
}
close $order

dict for {group pins} $dfi_groups {
  if {$group eq "command"} {
    set centre $middle
  } else {
    set centre [dict get [lindex $columns [string index $group end]] centre]
  }
  ddrc_place_group $pins south $centre 2.76
}

# NORTH EDGE, FABRIC CHANNELS
# Write data and response slices lie above their columns, byte lane by byte
# lane. Request, command and the channel controls are at mid-length.
for {set column 0} {$column < 4} {incr column} {
  set pins {}
  for {set lane [expr {4 * $column}]} {$lane < 4 * $column + 4} {incr lane} {
    set pins [concat $pins [ddrc_bits wd_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
    lappend pins "wd_strb\[$lane\]"
    set pins [concat $pins [ddrc_bits rsp_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
  }
  ddrc_place_group $pins north [dict get [lindex $columns $column] centre] 2.76
}

set control [concat req_valid [ddrc_bits req_ready 0 7] req_write [ddrc_bits req_id 0 2] \
  [ddrc_bits req_tag 0 3] [ddrc_bits req_addr 0 24] wd_valid wd_ready wd_last \
  rsp_valid rsp_ready [ddrc_bits rsp_id 0 2] [ddrc_bits rsp_tag 0 3] rsp_last]
ddrc_place_group $control north $middle 2.76

# WEST EDGE, CLOCKS, RESETS, RING AND SCAN
# ctl_clk enters at the height of the centre band, between the resets and
# the ring. Chains 0 to 7 are spread over the height of the block.
set centre_band [expr {([dict get $geometry return_y] + $return_height + [dict get $geometry write_y]) / 2.0}]
ddrc_place_group [list scan_in\[8\] scan_out\[8\] scan_en scan_mode ctl_rst_n ctl_clk \
  ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out] west $centre_band 5.44

lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
for {set chain 0} {$chain < 8} {incr chain} {
  set height [expr {$core_y0 + ($chain + 0.5) * ($core_y1 - $core_y0) / 8.0}]
  if {abs($height - $centre_band) < 50.0} {
    set height [expr {$height < $centre_band ? $centre_band - 50.0 : $centre_band + 50.0}]
  }
  ddrc_place_group [list scan_in\[$chain\] scan_out\[$chain\]] west $height 5.44
}

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $::ddrc_pins_placed [$bterm getName]] < 0} {
    utl::error FLW 911 "Port [$bterm getName] has no place in the pin plan."
  }
}
utl::info FLW 912 "Placed [llength $::ddrc_pins_placed] pins."
