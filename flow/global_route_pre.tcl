# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Capacity adjustments per layer
# These are set here and not in the floorplan, because the placer reads
# them too and would spread the cells for them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# met1 keeps 35% and met2 25% for pin access. The overflow of d11-ports
# and of the first release 1.1 runs lay in gcells of about 20% cell density
# at the ends of the logic band and beside the port-0 pins of the SRAMs,
# where 45% and 35% held back tracks that the crossing wires needed.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
