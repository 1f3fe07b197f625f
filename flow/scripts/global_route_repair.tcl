source [file join [file dirname [info script]] clock_common.tcl]

# REPAIR ON GLOBAL ROUTES
# The resizer reroutes the nets that it changes on its own incremental
# global route. An incremental session of ours around it ripped the routes
# of its rebuffer nets up twice, and the router stopped on a negative edge
# usage (GRT-0228), so only the legalisation after each repair runs in a
# session of ours. The clock rule stays on throughout, and the clock cells
# keep the tree's padding while the logic is legalised.
#
# Slew is not repaired here. The repair at half the limit that stood here
# (run final: 8,488 cells resized, 1,203 buffers, 0.94% of the core) was
# margin for the antenna diodes and extraction that this stage cannot see,
# and the ECO now repairs slew on sign-off's parasitics after routing,
# judging its own routes until no pin is over.
# The resizer's reroutes run with 5 congestion rounds and may leave
# overflow, which the whole route after the antenna repair removes. With the
# first route's 100 rounds, each reroute near the south return row went
# through all of them and then dropped the clock rule from one more clock
# net (GRT-0273), and run r13's repair made no step in 45 minutes.
ddrc_pad_clock_cells
estimate_parasitics -global_routing
grt::set_congestion_iterations 5
grt::set_allow_congestion 1
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
ddrc_clock_spacing_report "after the global-route repair"
ddrc_pad_clock_cells 0

# ANTENNAS
# The repair's own incremental route left 58 gcells over capacity by one to
# three tracks on the return row's top edge, where the SRAM pins leave
# almost no vertical tracks (run final's first global route, GRT-0232). The
# repair therefore may leave congestion, and a whole global route with the
# router's congestion rounds follows; it stops the stage if any overflow
# remains. With the spaced tree, 30 rounds left 3 of those gcells over by
# one track (dout1 wires at the SRAMs' top edge), so it gets 100 as the
# first route does.
# Diodes go in with 10% margin on the ratio. The route stage repairs what
# the detailed routes still leave.
repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

ddrc_trim_clock_guides [ddrc_trunk_nets] [ord::microns_to_dbu 2.86]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
