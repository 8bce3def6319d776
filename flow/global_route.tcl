# Global route settings

source [file join [file dirname [info script]] place_padding.tcl]

# Leave part of each layer to the detailed router, the most on the crowded lower layers.
# These are set here and not in the floorplan, so the placer does not inflate the cells by them.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Apply the layout tool's own routing settings, if it has any
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
    source $::env(PNR_ROUTE_HOOK)
}
