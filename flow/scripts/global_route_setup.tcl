source [file join [file dirname [info script]] tie_padding.tcl]

# ROUTER LAYER ADJUSTMENTS
# With 0.45 and 0.35 on met1 and met2 the router left about 2,000 overflow
# after every round and sent DFI nets straight across the return SRAMs,
# because the pin bands and channel mouths looked full. At 0.25 a trial on
# the same tree cleared in six rounds, with usage near 20% on every layer.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
