source flow/lookup_bank/settings.tcl

# A partition must stop at M6, the top's first layer over it.
set max_routing_layer M7
