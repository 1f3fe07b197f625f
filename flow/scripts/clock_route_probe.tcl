# CLOCK ROUTE PROBE
# Reads a routed database, removes every wire, and routes the clock nets
# above the leaf buffers alone under windows (clock_route.tcl), in rounds
# of twenty rounds of the router's repair each.
# With PROBE_SIGNALS=1 it then routes every other net around the kept clock
# wires, with their guides set aside, their rule lifted and halos in its
# place, for PROBE_SIGNAL_ITER rounds of the router's repair. It prints the
# clock routing report's rule for these nets and the router's violations
# after each phase, and writes the database. It changes no flow result.
source [file join [file dirname [info script]] clock_common.tcl]
source [file join [file dirname [info script]] clock_route.tcl]

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set start [clock seconds]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
utl::info FLW 962 "Probe: $unrouted nets lose their wires."

proc probe_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

proc probe_misses {label} {
  set nets 0
  set segments 0
  foreach net [ddrc_trunk_nets] {
    set misses [ddrc_clock_route_misses $net]
    if {$misses} {
      incr nets
      incr segments $misses
    }
  }
  puts "PROBE $label: $nets clock nets with $segments met1 or met2 segments beyond a pin stub"
}

set trunk [ddrc_trunk_nets]
ddrc_route_clock_nets $trunk {-droute_end_iter 20 -verbose 1} probe
foreach report [lsort [glob $::env(RESULTS_DIR)/clock_route_probe/route_drc_*.rpt]] {
  puts "PROBE clock route, [file rootname [file tail $report]]: [probe_violations $report] violations"
}
probe_misses "clock route"

if {$::env(PROBE_SIGNALS)} {
  set kept [ddrc_hide_guides $trunk]
  set halos [ddrc_clock_halos $trunk probe_signals]
  set rules [ddrc_lift_rules $trunk]
  set report $::env(RESULTS_DIR)/clock_route_probe/signal_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(PROBE_SIGNAL_ITER) -verbose 1
  ddrc_restore_rules $rules
  foreach halo $halos {
    odb::dbObstruction_destroy $halo
  }
  ddrc_restore_guides $kept
  puts "PROBE signal route: [probe_violations $report] violations after $::env(PROBE_SIGNAL_ITER) rounds"
  probe_misses "signal route"
}
write_db $::env(RESULTS_DIR)/clock_route_probe.odb
puts "PROBE DONE in [expr {[clock seconds] - $start}] s"
