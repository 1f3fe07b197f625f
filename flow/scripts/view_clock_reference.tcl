source [file join [file dirname [info script]] view_load.tcl]

# The mode's SDC is read as sign-off reads it after the tree, with every
# corner loaded, so that at_mean_arrival picks the register nearest the mean
# at all of them.
set ::clock_tree_built 1
unset -nocomplain ::env(DDRC_SDC_MODE)
source $::env(VIEW_MODE_SDC)

# REFERENCE REGISTERS
set channel [open $::env(VIEW_REFERENCE) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  puts $channel "reference $clock $label"
  lassign [::clock_arrival::measure $clock] name pins means
  set pin $::clock_arrival::chosen($key)
  dict for {corner time} [dict get $pins $pin] {
    set pin_time [sta::time_sta_ui $time]
    set mean_time [sta::time_sta_ui [dict get $means $corner]]
    puts $channel [format "deviation %s %s %.4f %.4f" $clock $corner $pin_time $mean_time]
    puts [format "%s at %s: %.4f ns at %s, mean %.4f ns" $clock $label $pin_time $corner $mean_time]
  }
}

# GATED REGISTERS
# The registers that the SDC's tree walk finds under each gate, for the
# hand-off SDC to name
set sdc_channel [open $::env(VIEW_MODE_SDC)]
set sdc_text [read $sdc_channel]
close $sdc_channel
foreach {- gates} [regexp -all -inline {\[ddrc_gated_registers\s+([^]\s]+)\]} $sdc_text] {
  set cells [lsort [lmap cell [ddrc_gated_registers $gates] {get_full_name $cell}]]
  foreach cell $cells {
    puts $channel [list registers $gates $cell]
  }
  puts "registers under $gates: [llength $cells]"
}
close $channel

# INPUT SLEWS
# The slew that the specified port driver gives at each data input, per
# corner, for the timing model, which is written without the driver.
if {[info exists ::env(VIEW_TRANSITIONS)] && $::env(VIEW_TRANSITIONS) ne ""} {
  foreach corner $corners {
    set channel [open $::env(VIEW_TRANSITIONS)_$corner.sdc w]
    foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 4 [get_ports $port]
      set text [sta::redirect_string_end]
      if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        error "no slew for $port at $corner: $text"
      }
      foreach {edge side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
        puts $channel "set_input_transition -$edge -$side $value \[get_ports {$port}\]"
      }
    }
    close $channel
  }
}
puts "VIEW CLOCK REFERENCE DONE"
