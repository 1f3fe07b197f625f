foreach lib $::env(VIEW_CHECK_LIBS) {
  read_liberty $lib
}
# A model in two files, one for late and one for early paths
foreach side {max min} {
  set name VIEW_CHECK_[string toupper $side]_LIB
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    read_liberty -$side $::env($name)
  }
}
read_verilog $::env(VIEW_CHECK_NETLIST)
link_design $::env(VIEW_CHECK_TOP)
if {$::env(VIEW_CHECK_SPEF) ne ""} {
  read_spef $::env(VIEW_CHECK_SPEF)
}
read_sdc $::env(VIEW_CHECK_SDC)
if {[info exists ::env(VIEW_CHECK_LOAD)] && $::env(VIEW_CHECK_LOAD) ne ""} {
  set_load $::env(VIEW_CHECK_LOAD) [all_outputs]
}
if {[info exists ::env(CHECK_FAULT_TCL)] && $::env(CHECK_FAULT_TCL) ne ""} {
  source $::env(CHECK_FAULT_TCL)
}

# ANNOTATION
# Drivers without parasitics must have no load, which leaves tie cells,
# clock dummy loads and unused SRAM outputs.
if {$::env(VIEW_CHECK_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set total 0
  set loaded 0
  foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    incr total
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      puts "VIEWS UNREAD driver [string trim $line]"
      incr loaded
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
      puts "VIEWS UNANNOTATED [get_full_name $net]"
      incr loaded
    }
  }
  puts "VIEWS ANNOTATION $total $loaded"
}

# WORST SLACK
if {$::env(VIEW_CHECK_ROLE) eq "slack"} {
  puts "VIEWS SLACK setup [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts "VIEWS SLACK hold [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}

# PORT SLACK
# The worst setup and hold slack through every data port, by edge at the
# port. With the same port delays on both sides, the block and its model
# must agree.
if {$::env(VIEW_CHECK_ROLE) eq "ports"} {
  set channel [open $::env(VIEW_CHECK_OUTPUT) w]
  set data_ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port [lsort [lmap port $data_ports {get_full_name $port}]] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property [get_ports $port] $property]
      lappend values [expr {[string is double -strict $value] ? [format %.6f $value] : $value}]
    }
    puts $channel [join [concat $port $values] \t]
  }
  close $channel
  puts "VIEWS PORTS [llength $data_ports]"
}
puts "VIEWS TIMING DONE"
