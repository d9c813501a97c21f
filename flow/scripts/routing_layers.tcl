# Routing layers and capacities

# Route signals on met1 to met5 and clocks from met3
# Reducing the lower layers' capacity spreads the wiring, which shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(GRT_MET1_ADJUSTMENT)
set_global_routing_layer_adjustment met2 $::env(GRT_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met5 $::env(GRT_UPPER_ADJUSTMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
