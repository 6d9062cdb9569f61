# ==========================================================================
# top_grt_layers.tcl -- routing layers of signal and clock nets
# ==========================================================================

# Clock nets take M5 to M7, so that the trunk along the spine and the
# branches to the partition pins run on the upper layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
