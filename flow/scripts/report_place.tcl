# Buffers from repair join the supply nets.
global_connect

# TIMING AFTER PLACEMENT, EACH CORNER
proc ddrc_logic_depth {path_end} {
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return [expr {max(0, $depth - 1)}]
}

set summary [open $::env(REPORTS_DIR)/3_place_timing.txt w]
puts $summary [format "%-6s %-5s %10s %12s" corner check wns_ns tns_ns]
foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/3_place_timing_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 \
    -fields {fanout slew cap} -digits 3 > $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 >> $report

  foreach check {max min} name {setup hold} {
    set wns [sta::worst_slack -$check -scene $corner]
    set tns [sta::total_negative_slack -$check -scene $corner]
    puts $summary [format "%-6s %-5s %10.3f %12.3f" $corner $name $wns $tns]
  }

  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack] {
    # Pins run from the endpoint back to the clock source. A register start
    # is named by its clock pin rather than by the clock port.
    set pins [[$path_end path] pins]
    set start [lindex $pins end]
    if {[llength $pins] > 1 && [string match */CLK [get_full_name [lindex $pins end-1]]]} {
      set start [lindex $pins end-1]
    }
    puts $summary [format "  %s %.3f ns, depth %d: %s -> %s" $corner [expr {[$path_end slack] * 1e9}] \
      [ddrc_logic_depth $path_end] [get_full_name $start] [get_full_name [lindex $pins 0]]]
  }
}
close $summary
