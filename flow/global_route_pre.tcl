# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Capacity adjustments per layer
# These are set here and not in the floorplan, because the placer reads
# them too and would spread the cells for them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] plan.tcl]
dict for {layer reserve} $::plan_reserves {
    set_global_routing_layer_adjustment $layer $reserve
}
