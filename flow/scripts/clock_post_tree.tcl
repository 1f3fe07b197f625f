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

# SRAM READ PORT LOADS
# The dout1 wires run from the macros' top edge to the output registers,
# up to three times the Liberty's 27.6 fF limit once routed (run closing).
# Every dout1 pin gets a buffer at the pin, so that the wire is the
# buffer's load.
set block [ord::get_db_block]
set dout_count 0
foreach pin [get_pins */u_macro/dout1*] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [lmap other [get_pins -of_objects $net -filter "direction == input"] {get_full_name $other}]
  if {![llength $loads]} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $::env(DDRC_DOUT_BUFFER) -net [get_full_name $net] -load_pins $loads \
    -location [list $x $y] -buffer_name ddrc_dout_[incr dout_count] -net_name ddrc_dout_net_$dout_count
}
utl::info FLW 965 "Buffered $dout_count SRAM dout1 pins."
detailed_placement
estimate_parasitics -placement

# ENABLE NETS
# The enable and test enable of each gate now reach its copies at their
# groups, up to 2 mm apart, so those nets are buffered before the timing
# repair.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# CLOCK CELL SPACING
# Every tree cell is in place from here on, so the clock cells are spaced
# for the clock route's windows, get their diodes and are fixed. The
# timing repair then works around them.
ddrc_space_clock_cells
estimate_parasitics -placement

# SETUP AND HOLD
repair_timing_helper
detailed_placement
ddrc_clock_spacing_report "after the last legalisation"
check_placement -verbose
ddrc_connect_supplies

# CLOCK ROUTING RULE
ddrc_apply_clock_ndr

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
