# ==========================================================================
# grt_layers.tcl -- routing layers of signal and clock nets
# ==========================================================================

# Clock nets take M5 and up, so that trunks run on M5 and M6 (M7 at the
# top) and leaves reach their pins through via stacks.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
