source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
source $::env(DDRC_SDC)
set_propagated_clock [all_clocks]

# CLOCK SLEW
# The target leaves 0.04 ns of the 0.40 ns limit for routing.
ddrc_repair_clock_slew 0.36 4

# CLOCK BALANCE
set ::ddrc_balance_count 0
ddrc_balance_branches $::env(DDRC_BALANCE_ROUNDS)
detailed_placement
estimate_parasitics -placement

# ENABLE NETS
# The enable and test enable of each gate now reach its copies at their
# groups, up to 2 mm apart, so those nets are buffered before the timing
# repair.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# CLOCK ROUTING RULE
ddrc_apply_clock_ndr

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
