foreach lib $::env(VIEW_PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_PORT_NETLIST)
link_design $::env(VIEW_PORT_TOP)
if {$::env(VIEW_PORT_SPEF) ne ""} {
  read_spef $::env(VIEW_PORT_SPEF)
}
read_sdc $::env(VIEW_PORT_SDC)

# PORT SLACK
# Worst slack through each data port, by edge at the port, for setup and
# hold. Ports without a path read INF.
set channel [open $::env(VIEW_PORT_TIMING) w]
set data_ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port [lsort [lmap port $data_ports {get_full_name $port}]] {
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property [get_ports $port] $property]
    lappend values [expr {[string is double -strict $value] ? [format %.6f $value] : $value}]
  }
  puts $channel [join [concat port $port $values] \t]
}

# CLOCK INSERTION
# Earliest and latest register clock arrival of each clock, by edge.
sta::redirect_string_begin
report_clock_latency -digits 6
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} continue
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    puts $channel [join [list latency $clock $edge $early $late] \t]
  }
}
close $channel
puts "VIEW PORT TIMING DONE"
