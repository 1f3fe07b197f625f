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

# The trunk cells were kept from the flow's inverter cloning. The balance
# below edits their inputs, and no later repair touches clock nets.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ctl|ring)_clk_} [$inst getName]]} {
    unset_dont_touch [sta::find_instance [$inst getName]]
  }
}

# CLOCK BALANCE
# Ungated registers and those below small gates are reached two or three
# levels before those below grown gates. Their regions are delayed by
# whole buffers in front of the region buffer.
set ::ddrc_balance_count 0
ddrc_balance_regions 10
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
