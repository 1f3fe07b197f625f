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

# OUTPUT PINS FAR FROM THEIR DRIVERS
# In run final 104 output pins were driven from over 100 um away (700 um
# for dfi_wrdata_p3[29], whose pin slew was 0.81 ns at ss once routed, and
# the Liberty model of the block missed by up to 75 ps at 80 fF, since the
# wire's delay grows with the chip's load). An output whose only load is
# its pin and whose driver sits over 100 um away gets a buffer at the pin.
# The buffer is not kept under dont_touch: the repair at global route then
# stopped on its input net (RSZ-3006), which it could not buffer before a
# dont_touch load.
set port_count 0
set unit [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads || [llength [$net getBTerms]] != 1} continue
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set driver [[lindex $drivers 0] getBBox]
  set distance [expr {(abs(([$driver xMin] + [$driver xMax]) / 2 - $px) + abs(([$driver yMin] + [$driver yMax]) / 2 - $py)) / double($unit)}]
  if {$distance <= 100.0} continue
  insert_buffer -buffer_cell $::env(DDRC_PORT_BUFFER) -net [$net getName] \
    -location [list [expr {$px / double($unit)}] [expr {$py / double($unit)}]] \
    -buffer_name ddrc_port_[incr port_count] -net_name ddrc_port_net_$port_count
}
utl::info FLW 966 "$port_count output pins over 100 um from their drivers get a buffer at the pin."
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
ddrc_connect_supplies

# CLOCK ROUTING RULE
ddrc_apply_clock_ndr

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
