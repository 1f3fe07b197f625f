source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

# ROUTER LAYER ADJUSTMENTS
# With 0.45 and 0.35 on met1 and met2 the router left about 2,000 overflow
# after every round and sent DFI nets straight across the return SRAMs,
# because the pin bands and channel mouths looked full. At 0.25 a trial on
# the same tree cleared in six rounds, with usage near 20% on every layer.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# CLOCK RULE OFF FOR GLOBAL ROUTING
# The router gave a net under the double-width rule a demand of up to 200
# tracks on a gcell edge and never detoured it around an SRAM, so overflow
# stayed near 4,000 after every round. The trunk nets are routed globally
# on met3 and met4 at default width, and global_route_repair.tcl applies the
# rule again for detailed routing, which routes them at double width inside
# their guides.
foreach net [ddrc_trunk_nets] {
  $net setNonDefaultRule NULL
}
