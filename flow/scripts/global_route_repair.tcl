source [file join [file dirname [info script]] clock_common.tcl]

# REPAIR ON GLOBAL ROUTES
# The resizer reroutes the nets that it changes on its own incremental
# global route. An incremental session of ours around it ripped the routes
# of its rebuffer nets up twice, and the router stopped on a negative edge
# usage (GRT-0228), so only the legalisation after each repair runs in a
# session of ours. The clock rule stays on throughout.
#
# Slew is repaired to half the limit, because the antenna diodes added
# below and after detailed routing, and the extracted parasitics, are not
# seen here. A repair after the diodes would reroute nets and break the
# antenna repair again. Run closing, repaired on the tree stage's
# placement estimate alone, had 2,015 pins over 0.75 ns at sign-off, most
# of them at diodes.
estimate_parasitics -global_routing
repair_design -slew_margin 50 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ANTENNAS
# The repair's own incremental route left 58 gcells over capacity by one to
# three tracks on the return row's top edge, where the SRAM pins leave
# almost no vertical tracks (run final's first global route, GRT-0232). The
# repair therefore may leave congestion, and a whole global route with the
# router's congestion rounds follows; it stops the stage if any overflow
# remains.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_placement -verbose

# SLEW AND LOAD ON THE FINAL ROUTES
# The whole global route above moves nets again after the repairs, and the
# diodes load them. In run final a scan net that it sent 1 mm round an SRAM
# on met1 and met2 got 22 diodes and 0.84 ns of slew at sign-off, and an
# SRAM dout1 wire with six diodes loaded its pin with 29 fF against the
# Liberty's 27.6. The repair therefore runs again on these routes, diodes
# included, at the same margins, until it changes nothing. Its nets are
# routed again incrementally and the antenna repair runs on them; where
# that repair cannot keep within the tracks, a whole route with the
# congestion rounds follows and the next round judges its routes.
proc ddrc_cell_signature {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName]"
  }
  return [lsort $cells]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  utl::info FLW 975 "Final routes, round $round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses at the limits."
  set before [ddrc_cell_signature]
  repair_design -slew_margin 50 -cap_margin 20
  if {[ddrc_cell_signature] eq $before} break
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final_repair_$round.rpt
  if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
    utl::warn FLW 976 "Antenna repair after round $round left congestion ($message); the nets are routed again whole."
    repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final_antennas_$round.rpt
  }
}
if {$round == 4} {
  utl::warn FLW 977 "The repair on the final routes still changed cells after four rounds."
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
set port_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ddrc_port_* [$inst getName]]} {
    incr port_buffers
  }
}
utl::info FLW 978 "$port_buffers output pin buffers of the tree stage remain."

ddrc_trim_clock_guides [ddrc_trunk_nets] [ord::microns_to_dbu 2.86]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
