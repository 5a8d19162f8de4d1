# ============================================================================
# pre_grt.tcl  Global routing capacity and repair legalization
# ============================================================================

source [file join [file dirname [info script]] legalize.tcl]

# The platform keeps a quarter of every layer's tracks in reserve. In the
# spine that reserve sent nets round detours of up to 330 um (clock nets
# among them) for want of capacity, so the top keeps 15% instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
