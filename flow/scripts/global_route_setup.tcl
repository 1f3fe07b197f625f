source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

# ROUTER LAYER ADJUSTMENTS
# met1 and met2 keep a quarter and a sixth of their tracks back for pin
# access. met3 and met4 carry the clock nets under the double-width rule
# and keep all their tracks: with 0.10 held back there, the rule nets at
# the column centres and channel mouths overflowed.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0

# CLOCK RULE
# Every clock net above the leaf buffers keeps its double-width rule, so
# the global router plans it at its real width on met3 and met4.
ddrc_apply_clock_ndr
