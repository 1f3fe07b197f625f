source [file join [file dirname [info script]] tie_padding.tcl]

# ROUTER LAYER ADJUSTMENTS
# Heavier on the lower layers than the placement setting, so that global
# routing leaves detailed routing room around the SRAM pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
