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
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

ddrc_trim_clock_guides [ddrc_trunk_nets] [ord::microns_to_dbu 2.86]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
